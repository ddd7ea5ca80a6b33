module dte_fifo (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         write_valid,
    input  logic [127:0] write_data,
    output logic         full,
    output logic         out_valid,
    output logic [127:0] out_data,
    input  logic         out_ready
);

    // pointers with a wrap bit
    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [7:0] stored;
    logic       stored_any;

    assign stored = write_pointer - read_pointer;
    assign stored_any = (stored != 8'd0);

    // a word granted now lands in the macros one edge after the word register, so that register counts as stored
    assign full = stored[7] | ((stored == 8'd127) & write_valid);

    // read-ahead pair
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         read_pending;
    logic [127:0] read_data;
    logic         pop;
    logic         read_issue;
    logic         out_load;
    logic         skid_load;
    logic [127:0] out_next;

    assign pop = out_valid & out_ready;

    // a read is issued only where the pair can take its data whatever out_ready does next
    assign read_issue = ~reset & stored_any & (~out_valid | (~skid_valid & ~read_pending) | out_ready);

    assign out_load = (~out_valid | pop) & (skid_valid | read_pending);
    assign skid_load = read_pending & out_valid & (skid_valid | ~out_ready);
    assign out_next = skid_valid ? skid_data : read_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            read_pending <= 1'b0;
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else begin
            write_pointer <= write_pointer + {7'd0, write_valid};
            read_pointer <= read_pointer + {7'd0, read_issue};
            read_pending <= read_issue;
            out_valid <= skid_valid | read_pending | (out_valid & ~out_ready);
            skid_valid <= out_valid & (pop ? (skid_valid & read_pending) : (skid_valid | read_pending));
        end
    end

    // macros, low half in u_ram[0]
    ram_128x64 u_ram [1:0] (
        .clk           (clk),
        .read_enable   (read_issue),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data),
        .write_enable  (write_valid),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data)
    );

    // output words
    logic out_clk;
    logic skid_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= out_next;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= read_data;
    end

endmodule
