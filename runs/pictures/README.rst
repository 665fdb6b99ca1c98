Layout pictures
===============

The pictures show the placed and routed levels. The target
``layout-pictures`` in ``flow/flow.mk`` makes all of them in
``build/LEVEL/pictures/``, and you copy the ones listed here into this
folder under the names in the table. The picture width in pixels of the whole
top is set with ``PICTURE_WIDTH`` (2,000 by default).

Function groups
---------------

``upr_slice_units.png``, ``upr_top_spine.png`` and
``upr_top_spine_channel.png`` are drawn by ``scripts/layout_picture_groups.py``
with KLayout from the final DEF of their level, so that you can hold the
floorplan against the data flow. Every standard cell is a box coloured by its
group, the signal routes are light grey underneath, and blocks (the six
register files of the slice, the six slices of the top) are outlined with
their instance names. The bars beside the die edges span the pins of each port
group, named by the prefix of its pins (``lnk_rq_in`` for
``lnk_rq_in_hdr[*]``, ``lnk_rq_in_valid`` and so on).

A cell's group is the prefix of its instance name: the slice's unit
(``decoder``, ``tags``, ``completion_egress`` ...), and in the top the
destination's multiplexer or arbiter of either crossbar (``g_dest[*].u_rq_mux``,
``g_dest[*].u_cp_arbiter`` ...), the register block (``u_reg_master`` and
``u_axil``), ``u_fence``, ``u_cto_tick`` and the reset synchronizers. The
clock tree, the port buffers (``input*``, ``output*``) and the spare cells
(``g_spare*``, bright green) are groups of their own. Synthesis flattens the design, so most combinational cells, and the
buffers that the layout adds, carry no such prefix. Such a cell takes the
group of the nearest named cell upstream of it, and a cell that none reaches
then takes the group of the nearest named cell through any net. Clock nets and
nets of more than 64 cells (scan enable, resets) are not followed. Reset,
clock and port cells feed every function, so they take part only in the second
step. No group crosses a block. The colours therefore show where each function's logic was placed, not
an exact partition of the netlist.

The script prints the count of each group. On the databases below the cells
were grouped as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Named
     - Upstream
     - Nearest
     - No group
   * - ``upr_slice``
     - 28,553
     - 7,164
     - 20,009
     - 1,379
     - 1
   * - ``upr_top``
     - 26,254
     - 4,866
     - 12,697
     - 8,622
     - 69

In the slice picture the link-layer ports (``lnk_*``) are on the south edge
and the crossbar, register and fence ports on the north edge. In the top
picture the slices stand along the south edge with their ``lnk*`` ports below
them, and the spine with its own cells runs along the north edge.

Sources
-------

All three pictures were drawn by the commands of ``layout-pictures`` in the
release 1.5 build of commit ``ba40f7a`` (run so08), from
``build/upr_slice/final/upr_slice.def``, ``build/upr_top/final/upr_top.def``
and, for the top, the slice's abstract ``build/upr_slice/views/upr_slice.lef``.
``upr_top_spine_channel.png`` is the window x 222 to 422 um, y 65 to 175 um,
around the channel between ``u_slice2`` and ``u_slice3``.
