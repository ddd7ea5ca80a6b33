module dte_queue
    import dte_pkg::*;
(
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,

    input  logic       result_valid,
    input  result_t    result,
    output logic [2:0] free_count,

    output logic       entry_valid,
    output result_t    entry,
    input  logic       entry_pop,

    output logic       busy
);

    localparam int DEPTH = 4;

    // the read pointer is one-hot, so the head multiplexer needs no decoder
    logic [1:0]       write_pointer;
    logic [DEPTH-1:0] read_select;

    // pointers and credits
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_select <= DEPTH'(1);
            free_count <= 3'(DEPTH);
        end else begin
            if (result_valid)
                write_pointer <= write_pointer + 2'd1;
            if (entry_pop)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            free_count <= free_count - 3'(result_valid) + 3'(entry_pop);
        end
    end

    // entries
    result_t stored [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic    entry_clk;
        result_t held;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (result_valid && write_pointer == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
            held <= result;

        assign stored[i] = held;
    end

    // head
    assign entry_valid = ~free_count[2];
    assign busy = entry_valid;

    always_comb begin
        entry = '0;
        for (int i = 0; i < DEPTH; i++)
            entry = entry | (read_select[i] ? stored[i] : '0);
    end

endmodule
