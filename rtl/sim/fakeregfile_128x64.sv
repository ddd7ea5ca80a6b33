// own model of the dictionary and FIFO macro, with registered read data

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    // a read of the word written at the same edge returns unknown data
    always_ff @(posedge rclk) begin
        if (!ren_in)
            rdata_out <= 'x;
        else if (wclk === 1'b1 && wen_in && waddr_in == raddr_in)
            rdata_out <= 'x;
        else
            rdata_out <= memory[raddr_in];
    end

endmodule
