module dte_counter_preload (
    input logic       clk,
    input logic [2:0] lane_id
);

    import dte_tb_pkg::*;

    logic [31:0] value;

    // The force is released at once. A register keeps a released value until
    // its next assignment, so the lane clock's next edge counts on from it.
    always @(negedge clk) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
            if (!preload_pending[lane_id][counter])
                continue;
            value = preload_value[lane_id][counter];
            case (counter)
                COUNTER_TRACED: begin
                    force dte_lane.traced_count = value;
                    release dte_lane.traced_count;
                end
                COUNTER_HITS: begin
                    force dte_lane.hit_count = value;
                    release dte_lane.hit_count;
                end
                default: begin
                    force dte_lane.drop_count = value;
                    release dte_lane.drop_count;
                end
            endcase
            preload_pending[lane_id][counter] = 1'b0;
        end
    end

endmodule

bind dte_lane dte_counter_preload u_counter_preload (
    .clk     (clk),
    .lane_id (lane_id)
);
