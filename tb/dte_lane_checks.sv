module dte_lane_checks #(
    parameter int SKID_DEPTH = 2
) (
    input logic       clk,
    input logic       lane_clk,
    input logic       reset,
    input logic       scan_en,
    input logic [2:0] lane_id,
    input logic       ret_valid,
    input logic       trace_enable,
    input logic       word_valid
);

    // A lane that falls quiet may still hold a full skid, a count slot, four
    // slots in H, R and the queue, and a formatter group. Its last slot is
    // taken into the open word SKID_DEPTH + 6 edges later, and the word
    // closes at the next edge, so the lane clock may rise at that many
    // quiet edges and at no later one.
    localparam int CLOSE_EDGES = SKID_DEPTH + 7;

    // the enable is a term of the gate's enable, so the lane clock rises
    // at the first edge that samples it high
    localparam int OPEN_EDGES = 1;

    bit reset_seen = 1'b0;
    bit checking = 1'b0;
    bit enable_seen = 1'b0;
    int quiet_edges = 0;
    bit close_reported = 1'b0;
    int open_edges = 0;

    // quiet: disabled, no access, no word offered
    always @(posedge clk) begin
        if (reset === 1'b1)
            reset_seen = 1'b1;
        checking = reset_seen && reset === 1'b0 && scan_en === 1'b0;

        if (checking && trace_enable === 1'b0 && ret_valid === 1'b0 && word_valid === 1'b0)
            quiet_edges++;
        else
            quiet_edges = 0;
        if (quiet_edges == 0)
            close_reported = 1'b0;

        if (open_edges > 0)
            open_edges++;
        else if (checking && trace_enable === 1'b1 && !enable_seen)
            open_edges = 1;
        enable_seen = trace_enable === 1'b1;
    end

    // a lane clock edge comes with its core edge, so it is judged at the
    // falling edge that follows
    int unsigned lane_edges = 0;
    int unsigned lane_edges_judged = 0;
    bit          lane_rose;

    always @(posedge lane_clk)
        lane_edges++;

    always @(negedge clk) begin
        lane_rose = lane_edges != lane_edges_judged;
        lane_edges_judged = lane_edges;

        if (lane_rose && quiet_edges > CLOSE_EDGES && !close_reported) begin
            $error("lane gate check: lane %0d clock still runs after %0d quiet core_clk cycles, limit %0d", lane_id,
                   quiet_edges, CLOSE_EDGES);
            close_reported = 1'b1;
        end

        if (open_edges > 0) begin
            if (lane_rose)
                open_edges = 0;
            else if (open_edges >= OPEN_EDGES) begin
                $error("lane gate check: lane %0d clock did not rise within %0d core_clk cycle of the enable", lane_id,
                       OPEN_EDGES);
                open_edges = 0;
            end
        end
    end

endmodule

bind dte_lane dte_lane_checks #(
    .SKID_DEPTH (SKID_DEPTH)
) u_lane_checks (
    .clk          (clk),
    .lane_clk     (lane_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .ret_valid    (ret_valid),
    .trace_enable (trace_enable),
    .word_valid   (word_valid)
);
