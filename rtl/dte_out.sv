module dte_out (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          lanes_in_reset,
    input  logic [7:0]    word_valid,
    input  logic [1023:0] word_data,
    output logic [7:0]    word_grant,
    output logic          restart_request,
    input  logic          trace_enable,
    input  logic [15:0]   sync_interval,
    input  logic [63:0]   timestamp,
    output logic          trace_valid,
    output logic [127:0]  trace_data,
    input  logic          trace_ready
);

    import dte_pkg::*;

    logic fifo_full;

    // sync word requests
    logic        enable_seen;
    logic        sync_pending;
    logic [15:0] lane_word_count;
    logic        interval_due;
    logic        sync_wanted;
    logic        sync_insert;

    assign interval_due = (sync_interval != 16'd0) & (lane_word_count >= sync_interval);
    assign sync_wanted = trace_enable & (~enable_seen | sync_pending | interval_due);
    assign sync_insert = ~reset & ~fifo_full & sync_wanted;

    // round-robin arbiter
    logic [7:0] request;
    logic [7:0] priority_mask;
    logic [7:0] request_above;
    logic [7:0] candidate;
    logic       grant_allowed;
    logic [7:0] grant;
    logic       lane_granted;

    assign request = word_valid & {LANES{~lanes_in_reset}};
    assign request_above = request & priority_mask;
    assign candidate = (request_above != 8'd0) ? (request_above & (~request_above + 8'd1)) : (request & (~request + 8'd1));
    assign grant_allowed = ~reset & ~fifo_full & ~sync_wanted;
    assign grant = candidate & {LANES{grant_allowed}};
    assign lane_granted = (grant != 8'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= 8'd0;
            word_grant <= 8'd0;
            restart_request <= 1'b0;
            enable_seen <= 1'b0;
            sync_pending <= 1'b0;
            lane_word_count <= 16'd0;
        end
        else begin
            if (lane_granted)
                priority_mask <= ~(grant | (grant - 8'd1));
            word_grant <= grant;
            restart_request <= sync_insert;
            enable_seen <= trace_enable;
            sync_pending <= sync_wanted & ~sync_insert;
            if (sync_insert)
                lane_word_count <= 16'd0;
            else if (lane_granted & trace_enable)
                lane_word_count <= lane_word_count + 16'd1;
        end
    end

    // word register
    logic [127:0] granted_word;
    logic [127:0] sync_word;
    logic [127:0] word_next;
    logic         word_load;
    logic         word_clk;
    logic         word_register_valid;
    logic [127:0] word_register;

    always_comb begin
        granted_word = 128'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (candidate[lane])
                granted_word = granted_word | word_data[128 * lane +: 128];
        end
    end

    assign sync_word = {4'(SYNC_TAG), 60'd0, timestamp};
    assign word_next = sync_insert ? sync_word : granted_word;
    assign word_load = sync_insert | lane_granted;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_register <= word_next;
    end

    always_ff @(posedge clk) begin
        if (reset)
            word_register_valid <= 1'b0;
        else
            word_register_valid <= word_load;
    end

    // trace FIFO and port registers
    dte_fifo u_fifo (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write_valid (word_register_valid),
        .write_data  (word_register),
        .full        (fifo_full),
        .out_valid   (trace_valid),
        .out_data    (trace_data),
        .out_ready   (trace_ready)
    );

endmodule
