// Tag table

module upr_tag_table (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_index,
  input  logic [63:0] write_entry,

  input  logic        read_enable,
  input  logic [7:0]  read_index,
  output logic [63:0] read_entry
);

  logic [63:0] bank_data [2];
  logic        read_bank;

  // One macro per bank, selected by index bit 7
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    upr_rf128x64 entries (
      .clk           (clk),
      .write_enable  (write_enable && (write_index[7] == 1'(bank))),
      .write_address (write_index[6:0]),
      .write_data    (write_entry),
      .read_enable   (read_enable && (read_index[7] == 1'(bank))),
      .read_address  (read_index[6:0]),
      .read_data     (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_index[7];
    end
  end

  assign read_entry = bank_data[read_bank];

endmodule
