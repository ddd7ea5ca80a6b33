`timescale 1ns/1ps

module power_on_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam int DIV_SYNC_EDGE = 16;
    localparam int DEBUG_RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 16;
    localparam int CHECK_CYCLES = 400;

    logic         core_clk = 0;
    logic         div_sync = 0;
    logic         core_rst_n = 0;
    logic         trace_rst_n = 0;
    logic         dbg_rst_n = 0;
    logic         ret0_valid, ret1_valid, ret2_valid, ret3_valid;
    logic         ret4_valid, ret5_valid, ret6_valid, ret7_valid;
    logic         ret0_type, ret1_type, ret2_type, ret3_type;
    logic         ret4_type, ret5_type, ret6_type, ret7_type;
    logic [1:0]   ret0_size, ret1_size, ret2_size, ret3_size;
    logic [1:0]   ret4_size, ret5_size, ret6_size, ret7_size;
    logic [11:0]  ret0_pc, ret1_pc, ret2_pc, ret3_pc;
    logic [11:0]  ret4_pc, ret5_pc, ret6_pc, ret7_pc;
    logic [31:0]  ret0_addr, ret1_addr, ret2_addr, ret3_addr;
    logic [31:0]  ret4_addr, ret5_addr, ret6_addr, ret7_addr;
    logic [63:0]  ret0_data, ret1_data, ret2_data, ret3_data;
    logic [63:0]  ret4_data, ret5_data, ret6_data, ret7_data;
    logic         trace_valid;
    logic [127:0] trace_data;
    logic         trace_ready = 1;
    logic         ahb_hsel = 0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [2:0]   ahb_hburst = '0;
    logic [3:0]   ahb_hprot = '0;
    logic         ahb_hmastlock = 0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         scan_clk = 0;
    logic         scan_mode = 0;
    logic         scan_en = 0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    cobh_dte dut (.*);

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // retirement traffic in every cycle from power-on, all eight cores alike
    always @(negedge core_clk) begin
        {ret0_valid, ret1_valid, ret2_valid, ret3_valid, ret4_valid, ret5_valid, ret6_valid, ret7_valid} = $urandom;
        {ret0_type, ret1_type, ret2_type, ret3_type, ret4_type, ret5_type, ret6_type, ret7_type} = $urandom;
        {ret0_size, ret1_size, ret2_size, ret3_size, ret4_size, ret5_size, ret6_size, ret7_size} = $urandom;
        {ret0_pc, ret1_pc} = $urandom;
        {ret2_pc, ret3_pc} = $urandom;
        {ret4_pc, ret5_pc} = $urandom;
        {ret6_pc, ret7_pc} = $urandom;
        {ret0_addr, ret1_addr} = {$urandom, $urandom};
        {ret2_addr, ret3_addr} = {$urandom, $urandom};
        {ret4_addr, ret5_addr} = {$urandom, $urandom};
        {ret6_addr, ret7_addr} = {$urandom, $urandom};
        {ret0_data, ret1_data} = {$urandom, $urandom, $urandom, $urandom};
        {ret2_data, ret3_data} = {$urandom, $urandom, $urandom, $urandom};
        {ret4_data, ret5_data} = {$urandom, $urandom, $urandom, $urandom};
        {ret6_data, ret7_data} = {$urandom, $urandom, $urandom, $urandom};
    end

    int edges = 0;
    always @(posedge core_clk) edges <= edges + 1;

    task automatic wait_edge(int edge_number);
        while (edges < edge_number) begin
            @(negedge core_clk);
        end
    endtask

    initial begin
        int unknown;
        string omitted;
        string order;

        // a faulty start for the check's own test: one reset is never asserted
        if ($value$plusargs("omit=%s", omitted)) begin
            case (omitted)
                "core_rst_n": core_rst_n = 1;
                "trace_rst_n": trace_rst_n = 1;
                "dbg_rst_n": dbg_rst_n = 1;
                default: $fatal(1, "no reset named %s", omitted);
            endcase
        end

        // the run means something only if the registers start unknown
        #(CORE_PERIOD / 4);
        if (!$isunknown({trace_valid, ahb_hreadyout, ahb_hresp})) begin
            $error("the control outputs are known before any reset has acted");
        end

        // all three resets are low from power-on; div_sync is seen at the first edge at which
        // a disagreeing one is allowed, and the divided clocks are defined only from there,
        // so each reset then stays low for its minimum length.
        wait_edge(DIV_SYNC_EDGE - 1);
        div_sync = 1;
        wait_edge(DIV_SYNC_EDGE);
        div_sync = 0;

        // minimum: every reset ends at the debug reset's minimum length, the earliest that the
        // interface allows at power-up; debug_first: the lane and output resets end one cycle
        // after the debug reset
        if (!$value$plusargs("order=%s", order)) begin
            order = "minimum";
        end
        if (order == "minimum") begin
            wait_edge(DIV_SYNC_EDGE + DEBUG_RESET_CYCLES);
            core_rst_n = 1;
            trace_rst_n = 1;
            dbg_rst_n = 1;
        end else if (order == "debug_first") begin
            wait_edge(DIV_SYNC_EDGE + DEBUG_RESET_CYCLES);
            dbg_rst_n = 1;
            wait_edge(DIV_SYNC_EDGE + DEBUG_RESET_CYCLES + 1);
            core_rst_n = 1;
            trace_rst_n = 1;
        end else begin
            $fatal(1, "no reset order named %s", order);
        end

        wait_edge(DIV_SYNC_EDGE + DEBUG_RESET_CYCLES + SETTLE_CYCLES);
        unknown = 0;
        repeat (CHECK_CYCLES) begin
            @(negedge core_clk);
            if ($isunknown({trace_valid, ahb_hreadyout, ahb_hresp})) begin
                if (unknown < 10) begin
                    $display("core edge %0d: trace_valid %b, ahb_hreadyout %b, ahb_hresp %b",
                             edges, trace_valid, ahb_hreadyout, ahb_hresp);
                end
                unknown++;
            end
        end
        if (unknown > 0) begin
            $error("%s: a control output is unknown in %0d of %0d cycles after reset", order, unknown, CHECK_CYCLES);
        end else begin
            $display("%s: no control output unknown in %0d cycles after reset, to core edge %0d", order, CHECK_CYCLES, edges);
            $display("POWER-ON PASS");
        end
        $finish;
    end

endmodule
