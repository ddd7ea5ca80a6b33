module dte_clocks (
    input  logic core_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic div_sync,
    output logic clk,
    output logic half_clk,
    output logic quarter_clk,
    output logic half_edge_last
);

    // root scan mux
    clock_mux u_root_mux (
        .func_clk    (core_clk),
        .test_clk    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (clk)
    );

    // phase counter
    logic       div_sync_q;
    logic [1:0] phase;

    always_ff @(posedge clk) begin
        div_sync_q <= div_sync;
    end

    // no reset: div_sync sets the phase, and the edge after it is phase 1 of the cluster's dividers
    always_ff @(posedge clk) begin
        if (div_sync_q)
            phase <= 2'd1;
        else
            phase <= phase + 2'd1;
    end

    // divided branches
    logic half_enable;
    logic quarter_enable;

    assign half_enable = phase[0];
    assign quarter_enable = (phase == 2'd3);

    clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_enable),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (quarter_enable),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
    );

    // registered, so that it stays exact across a div_sync that moves the phase
    always_ff @(posedge clk) begin
        half_edge_last <= half_enable;
    end

    // at every quarter_clk edge the half_clk gate must have been open too
    quarter_within_half: assert property (@(posedge quarter_clk) (half_enable !== 1'b0) || scan_en);

endmodule
