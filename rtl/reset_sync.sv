module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out
);

    logic stage1_n;
    logic stage2_n;

    // plain synchronous flops, so both stages can be scan flops
    always_ff @(posedge clk) begin
        stage1_n <= reset_in_n;
        stage2_n <= stage1_n;
    end

    assign reset_out = ~stage2_n;

endmodule
