r01: size at the first synthesis and the skid depth
===================================================

The whole design was synthesized with each skid depth from 1 to 4, at the slow corner, with every register mapped to a scan flop and the RTL's clock gates kept. The count is of instances, macros included.

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - instances
     - step
   * - 1
     - 58,496
     -
   * - 2
     - 59,632
     - +1,136
   * - 3
     - 61,607
     - +1,975
   * - 4
     - 63,619
     - +2,012

Each unit of depth adds 1,028 flops. Depth 1 comes nearest the planned 50,000, so the build uses it. Even there the count is 17% above the plan, because the record path holds more state than the plan's size table assumed: each record queue entry carries a whole compare result of 116 bits, and a lane holds about 2,100 registers against 1,960. The planned size is corrected to about 58,500 instances from synthesis in the plan, and the design is neither padded nor cut.

Synthesis reported at depth 1: "58496 cells, 16677 of them registers, area 13848.1; the clock of 1111 ps is met with 4 ps to spare, by an estimate of the layout". The latest path ran from the range filter's base register (``quarter_clk``) into a lane's filter flag (``core_clk``), a crossing timed in one core period.
