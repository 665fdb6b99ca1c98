# Technology set-up

PYTHON ?= python3
TECH_DIR := build/tech
TECH_LEVELS := upr_slice upr_top
TECH_OUTPUTS := $(addprefix $(TECH_DIR)/, dont_use.txt synth_dont_use.txt dont_use_reasons.tsv clock_cells.txt \
                  hold_cells.txt scan_twins.txt libs_ss.txt libs_tt.txt libs_ff.txt lefs.txt vts.txt layer_rc.tcl) \
                $(foreach level, $(TECH_LEVELS), $(addprefix $(TECH_DIR)/$(level)/, make_tracks.tcl set_layers.tcl wire_rc.tcl layer_rc.tcl))

$(TECH_OUTPUTS) &: $(call src,tech/setup_tech.py $(wildcard tech/layer_rc_fitted_*.csv))
	$(PYTHON) tech/setup_tech.py --out $(TECH_DIR)

.PHONY: tech
tech: $(TECH_OUTPUTS)
