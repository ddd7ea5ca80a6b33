r16: the layout of the release 1.2 clock plan
=============================================

This run built the layout of the clock plan of release 1.2 (design specification, section Clock trees) in the project's build, with ``make gds`` at the commit that follows 4a485b7 and carries this record, and measured it with ``make clock-report``, ``make hold-study``, ``make handoff`` (with the cluster's read of the views) and sign-off's placement, routing, slack, power and IR checks (``signoff run --only placement,routing,slack,power,ir --record``). Synthesis and placement gave the files of release 1.1 (``cobh_dte.v`` MD5 ddbad425e5114b459d3988cc48e275d2, ``6_place.def`` 0244ef6e1550420e676e7674bc64dbbf); the tree stage and everything after it are new, and its final DEF (MD5 8528c48343a524c357858a4cf380f449) equals that of trial e19 of run r15, built with four threads where this run used eight.

The ECO stages on the extracted layout resized one cell in ``func`` mode, where one end missed 9.5 ps, and added five hold cells in ``shift`` mode, where twelve did; the router left no violation after any of its three passes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - r16
   * - hold cells (``flow/hold_cells.py``)
     - 8,836: 4,556 at register data, 3,878 at scan inputs, 127 at macro inputs
     - 2,097: 1,681 at register data, 236 at scan inputs, 81 at macro inputs, 101 at other gates (latches and clock gate enables)
   * - hold cells by where the path starts
     - 3,663 retirement ports, 114 AHB-Lite ports, 1,084 register data, 3,826 scan from registers
     - 1,283 retirement ports, 53 AHB-Lite ports, 441 register data, 213 scan from registers, 23 scan ports
   * - hold cells' area (Liberty)
     - 737.7 um2 (5,629 BUFx2, 3,207 BUFx4)
     - 166.3 um2 (673 HB1xp67, 408 HB2xp67, 334 HB3xp67, 619 HB4xp67, and 49 BUFx2 and 14 BUFx4 from the setup repair)
   * - ``core_clk`` skew, ``func`` SS (own script)
     - 74.3 ps
     - 54.8 ps
   * - spread at crossing flops, SS
     - 68.1 ps
     - 66.5 ps (``core_clk`` to ``half_clk``), 13.5 ps inside 80
   * - clock slew, worst tree pin, SS, both modes
     - 58.9 ps
     - 55.1 ps, over the aim of 55 ps (listed open)
   * - insertion delay, ``func`` SS, ``core_clk``, ``half_clk``, ``quarter_clk``
     - 354.8, 433.2, 414.8 ps (aims 350, 420, 420)
     - 352.0, 410.7, 390.4 ps (aims 350, 410, 410, each within 10%)
   * - macro clock lead
     - -9.8 to 72.2 ps (dictionary), -47.9 to 64.9 ps (FIFO)
     - -16.0 to 43.4 ps (lane 5's way-0 macro late), FIFO 17.8 to 40.4 ps
   * - ``core_clk`` registers delayed at crossings
     - 2,430 behind 240 buffers
     - 987 behind one buffer each, 77 buffers
   * - shift paths within one leaf net
     - 9,345 of 17,037
     - 15,802 of 17,037
   * - placed instances, utilization (sign-off's placement figures)
     - 77,614, 58.2%
     - 70,898, 56.2%

Sign-off's checks of this run passed, and their figures were recorded into ``runs/signoff.csv``. ``r16_signoff.txt`` beside this record holds their lines.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (r13)
     - r16
   * - worst setup slack, worst hold slack
     - +18.0 ps, +8.7 ps
     - +39.3 ps (``func`` SS), +9.5 ps (FF, into a dictionary macro's read address)
   * - cell area, wire length
     - 12,010 um2, 514,534 um
     - 11,432 um2, 556,177 um
   * - workload power, IR drop on VSS
     - 160.1 mW, 2.62%
     - 158.8 mW, 2.62%

The power check's table of instances, split by ``flow/power_split.py``, gives the standard cells' part in mW. Its sum leaves out the 3 mW for each register file that sign-off adds from the limits (54 mW).

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (r13)
     - r16
   * - clock tree (buffers, gates, the root mux)
     - 6.19 mW, 1,377 cells
     - 6.04 mW, 1,220 cells
   * - hold cells
     - 1.46 mW, 8,836 cells
     - 0.24 mW, 2,097 cells
   * - registers
     - 11.17 mW
     - 11.19 mW
   * - other logic
     - 2.68 mW
     - 2.76 mW

The wire length grew by 8%, mostly from the shift paths between leaf groups, which the restitch orders by their place along a strip but which still cross the strip's width.

What is open
------------

The clock slew aim of 55 ps is missed by 0.1 ps at the input of a leaf buffer 55 um from its root buffer (``clkbuf_leaf_2__018209_/A``); run r15 records the four attempts that met it at the cost of the skew aim or the insertion window. It is listed in ``signoff/pending``. Lane 5's way-0 macro still has its clock pins 16 ps after its branch mean. The retirement port registers keep 1,283 hold cells, about 1.4 each, because a port path gets no common path credit.

``make hold-study`` on this layout (``build/layout/reports/hold_study/study.txt``) finds 1,154 port endpoints and 459 register endpoints below the repair margins before repair, and 84 endpoints between 10.6 and 15 ps in ``shift`` mode at FF on the final layout, none below.
