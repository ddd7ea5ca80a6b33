module dte_queue_checks (
    input logic       clk,
    input logic       reset,
    input logic       result_valid,
    input logic [2:0] free_count,
    input logic       entry_valid,
    input logic       entry_pop
);

    // Registers hold arbitrary values until the first reset has acted, so
    // the checks start only once reset has been seen high and then low. An
    // unknown outcome fails, as it would in an assertion.
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1)
            reset_seen = 1'b1;

        if (reset_seen && reset === 1'b0) begin
            if ((result_valid && free_count == 3'd0 && !entry_pop) !== 1'b0)
                $error("queue check: push into a full queue");
            if ((entry_pop && !entry_valid) !== 1'b0)
                $error("queue check: pop from an empty queue");
        end
    end

endmodule

bind dte_queue dte_queue_checks u_queue_checks (
    .clk          (clk),
    .reset        (reset),
    .result_valid (result_valid),
    .free_count   (free_count),
    .entry_valid  (entry_valid),
    .entry_pop    (entry_pop)
);
