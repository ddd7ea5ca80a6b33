`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int LONGEST = 8192;
    localparam int FLUSH = 256;
    localparam real SCAN_PERIOD = 10.0;

    logic         core_clk = 0;
    logic         div_sync = 0;
    logic         core_rst_n = 0;
    logic         trace_rst_n = 0;
    logic         dbg_rst_n = 0;
    logic         ret0_valid = 0, ret1_valid = 0, ret2_valid = 0, ret3_valid = 0;
    logic         ret4_valid = 0, ret5_valid = 0, ret6_valid = 0, ret7_valid = 0;
    logic         ret0_type = 0, ret1_type = 0, ret2_type = 0, ret3_type = 0;
    logic         ret4_type = 0, ret5_type = 0, ret6_type = 0, ret7_type = 0;
    logic [1:0]   ret0_size = '0, ret1_size = '0, ret2_size = '0, ret3_size = '0;
    logic [1:0]   ret4_size = '0, ret5_size = '0, ret6_size = '0, ret7_size = '0;
    logic [11:0]  ret0_pc = '0, ret1_pc = '0, ret2_pc = '0, ret3_pc = '0;
    logic [11:0]  ret4_pc = '0, ret5_pc = '0, ret6_pc = '0, ret7_pc = '0;
    logic [31:0]  ret0_addr = '0, ret1_addr = '0, ret2_addr = '0, ret3_addr = '0;
    logic [31:0]  ret4_addr = '0, ret5_addr = '0, ret6_addr = '0, ret7_addr = '0;
    logic [63:0]  ret0_data = '0, ret1_data = '0, ret2_data = '0, ret3_data = '0;
    logic [63:0]  ret4_data = '0, ret5_data = '0, ret6_data = '0, ret7_data = '0;
    logic         trace_valid;
    logic [127:0] trace_data;
    logic         trace_ready = 0;
    logic         ahb_hsel = 0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 0;
    logic [2:0]   ahb_hsize = '0;
    logic [2:0]   ahb_hburst = '0;
    logic [3:0]   ahb_hprot = '0;
    logic         ahb_hmastlock = 0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         scan_clk = 0;
    logic         scan_mode = 1;
    logic         scan_en = 1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    cobh_dte dut (.*);

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    // chain lengths in registers, from the chain file
    int unsigned lengths [CHAINS];
    bit history [CHAINS][LONGEST + FLUSH];
    int unsigned seeds [CHAINS];

    initial begin
        string file;
        int unsigned longest;
        int unsigned checked [CHAINS];
        int errors;

        if (!$value$plusargs("lengths=%s", file)) begin
            $fatal(1, "no chain length file given (+lengths=FILE)");
        end
        $readmemh(file, lengths);
        longest = 0;
        foreach (lengths[chain]) begin
            if (lengths[chain] == 0 || lengths[chain] > LONGEST) begin
                $fatal(1, "chain %0d: length %0d out of range", chain, lengths[chain]);
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            seeds[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
            checked[chain] = 0;
        end
        errors = 0;

        // shift a pseudo-random stream into every chain; once a chain is full, each
        // output bit is the bit shifted in one chain length earlier, inverted once per register
        for (int cycle = 0; cycle < longest + FLUSH; cycle++) begin
            @(negedge scan_clk);
            if (cycle > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int source;
                    logic expected;
                    source = cycle - int'(lengths[chain]);
                    if (source >= 0) begin
                        expected = history[chain][source] ^ lengths[chain][0];
                        if (scan_out[chain] !== expected) begin
                            if (errors < 20) begin
                                $display("chain %0d: shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                            end
                            errors++;
                        end
                        checked[chain]++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                seeds[chain] = {seeds[chain][30:0], seeds[chain][31] ^ seeds[chain][21] ^ seeds[chain][1] ^ seeds[chain][0]};
                history[chain][cycle] = seeds[chain][0];
                scan_in[chain] = seeds[chain][0];
            end
        end

        foreach (lengths[chain]) begin
            $display("chain %0d: %0d registers, %0d bits checked at scan_out", chain, lengths[chain], checked[chain]);
        end
        if (errors > 0) begin
            $error("%0d scan_out bits differ", errors);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
