module dte_packer_checks
    import dte_pkg::*;
(
    input logic    clk,
    input logic    reset,
    input logic    word_valid,
    input logic    grant_taken,
    input logic    take,
    input record_t record
);

    // armed after the first reset, as in the queue checks
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1)
            reset_seen = 1'b1;

        if (reset_seen && reset === 1'b0) begin
            if ((grant_taken && !word_valid) !== 1'b0)
                $error("packer check: grant without an offered word");
            if ((take && record.length == 5'd0) !== 1'b0)
                $error("packer check: empty record group");
        end
    end

endmodule

bind dte_packer dte_packer_checks u_packer_checks (
    .clk         (clk),
    .reset       (reset),
    .word_valid  (word_valid),
    .grant_taken (grant_taken),
    .take        (take),
    .record      (record)
);
