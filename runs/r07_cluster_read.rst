r07: the cluster's constraints and a read of the views
======================================================

This run writes the cluster's constraints for the block's ports and reads every timing view through a wrapper with them (``make handoff handoff-check-bad`` at commit 488ef3d, on the final layout of run r06, whose ``final.def`` has the MD5 checksum f049be927f8342086187bc02629084c4). No layout step ran again.

The views relate every port to ``core_clk`` (``scan_clk`` in shift mode), so a cluster that read them alone would time the trace port and the AHB-Lite slave within one ``core_clk`` period. Multicycle paths on those ports are allowed only where the RTL holds the data for a whole divided cycle. Before they were written, the RTL and the layout were read for every register that launches or captures one of these ports.

Port clocks
-----------

In the RTL, ``dte_fifo`` drives ``trace_valid`` from ``out_valid`` and ``trace_data`` from ``out_data``, which is clocked through the ``u_out_gate`` clock gate, and both sit on the ``half_clk`` branch (``u_out.clk``). ``trace_ready`` reaches only ``out_valid``, ``skid_valid``, ``read_pending``, ``read_pointer``, the enables of ``u_out_gate`` and ``u_skid_gate`` and the read enable of the FIFO macros, all on ``half_clk``. In ``dte_debug`` (``u_debug.clk`` is ``quarter_clk``), ``ahb_hrdata`` is the ``hrdata`` register, ``ahb_hreadyout`` is decoded from ``read_wait`` and ``error_first``, and ``ahb_hresp`` from ``error_first`` and ``error_second``. Every AHB-Lite input is decoded into ``quarter_clk`` registers alone, and no input reaches an output without a register. A router session on the final layout with the functional constraints (``flow/port_clocks.tcl``) walked back from every output and forward from every input:

.. list-table::
   :header-rows: 1

   * - ports
     - registers, gates and macros on the layout
     - their clocks, and the clocks of timed paths
   * - ``trace_valid``, ``trace_data`` (129)
     - one register each (``u_out.u_fifo.out_valid``, ``out_data``)
     - ``half_clk``
   * - ``trace_ready``
     - 15 endpoints
     - ``half_clk``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (34)
     - one or two registers each
     - ``quarter_clk``
   * - AHB-Lite inputs (51)
     - 4 to 62 endpoints each
     - ``quarter_clk``
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``
     - none
     - none

No ``core_clk`` register launches or captures a trace or AHB-Lite port, so the claims held, and ``flow/cluster_constraints.py`` wrote the four multicycle pairs of ``cobh_dte_func_cluster.sdc``. The script refuses a port whose registers have another clock. Note that one of the 16 ``scan_out`` ports is launched by a ``quarter_clk`` register. The scan ports are timed on ``core_clk`` in functional mode, as the block's constraints time them, and carry no data there.

Read through the wrapper
------------------------

The wrapper has a ``DFFHQNx1_ASAP7_75t_R`` at each of the 1,153 ports of the eight groups, on the group's clock, and one router session for each mode and corner timed it with ideal clocks. With the multicycle paths removed from the functional file (``make cluster-read-bad``), the read fails as it must:

.. code-block:: text

   FAIL trace inputs: trace_ready is required at 572.1 ps against 1000.0 ps
   FAIL trace outputs: trace_valid arrives at 224.7 ps against 111.0 ps
   FAIL ahb inputs: ahb_haddr[3] is required at 199.0 ps against 1800.0 ps
   FAIL ahb outputs: ahb_hrdata[21] arrives at 153.5 ps against -689.0 ps

.. list-table:: margin on the outside budget at SS, functional mode, in ps
   :header-rows: 1

   * - group
     - without the multicycle paths
     - with them
   * - ``trace_ready``
     - -427.9
     - +683.1
   * - ``trace_valid``, ``trace_data``
     - -113.7
     - +997.3
   * - AHB-Lite inputs
     - -1,601.0
     - +1,732.0
   * - AHB-Lite outputs
     - -842.5
     - +2,490.5

With the generated files every group passes in both modes at both corners. The margin is the allowed arrival less the arrival for outputs, and the required time less the budget for inputs, both counted from the cluster's launching edge. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - group
     - func SS margin
     - func SS setup
     - func SS hold
     - func FF margin
     - func FF hold
     - shift SS margin
     - shift FF hold
   * - retirement inputs
     - 292.0
     - 824.4
     - 323.5
     - 402.8
     - 160.6
     - 7,014.0
     - 160.6
   * - ``div_sync``
     - 435.5
     - 854.5
     - 380.0
     - 508.9
     - 192.0
     - 7,057.5
     - 192.0
   * - ``trace_ready``
     - 683.1
     - 1,613.4
     - 381.4
     - 965.4
     - 180.4
     - 6,694.1
     - 180.4
   * - ``trace_valid``, ``trace_data``
     - 997.3
     - 1,901.3
     - 271.1
     - 1,123.5
     - 135.7
     - 7,275.1
     - 135.7
   * - AHB-Lite inputs
     - 1,732.0
     - 3,464.5
     - 329.5
     - 2,215.0
     - 148.3
     - 6,321.0
     - 148.3
   * - AHB-Lite outputs
     - 2,490.5
     - 4,128.8
     - 245.4
     - 2,574.3
     - 128.4
     - 7,346.3
     - 128.4
   * - scan inputs
     - 337.0
     - 824.3
     - 318.0
     - 454.4
     - 155.0
     - 7,014.0
     - 155.0
   * - scan outputs
     - 379.3
     - 872.7
     - 153.4
     - 467.5
     - 71.0
     - 7,323.2
     - 71.0

The view check passed with the cluster files (215 ports on divided clocks, each with its pair) and failed, as it must, on a functional file without ``quarter_clk`` and without the hold multicycle path of ``trace_ready``. Each timing view now states the die area, 31,089.605 um\ :sup:`2`, in place of the 16,963.571 um\ :sup:`2` of cells and macros.

Left open
---------

At an ideal clock the timer takes the view's latest clock tree path (470.4 ps at SS, at no input slew) off the arcs that launch and the earliest (261.5 ps) off the checks that capture. The same session on the layout measured the mean register arrival at 334.9 ps on ``core_clk``, 412.9 ps on ``half_clk`` and 395.5 ps on ``quarter_clk`` (``clocks_func_SS.csv``). Against a cluster tree balanced to those means, the read is optimistic by up to 151 ps on input setup (``trace_ready``), 136 ps on input hold and 136 ps on output arrival at SS. Every margin above is larger. At FF the paths are 155.0 and 273.1 ps, and a separate session gave means of 197.1, 242.6 and 235.3 ps. No flat analysis of the block inside a cluster was made.

The first ``make handoff`` of this run found the synthesized netlist, the register file's abstract and ``final.gds`` older than their inputs. It ran synthesis again and streamed the GDS again. The netlist came out with the SHA-256 sum that the floorplan stage had recorded, so no layout stage ran, and ``final.def``, ``final.odb`` and ``final.spef`` kept their checksums and times.
