module dte_packer
    import dte_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [2:0]   lane_id,
    input  logic         trace_enable,
    input  logic         upstream_idle,
    input  logic         half_edge_last,

    input  logic         record_valid,
    input  record_t      record,
    output logic         record_ready,

    output logic         word_valid,
    output logic [127:0] word_data,
    input  logic         word_grant,

    output logic         busy
);

    localparam int PAYLOAD_BITS = 4 * WORD_NIBBLES;

    // the age is 0 in the cycle after the first record, so 31 closes the word after 32 cycles
    localparam logic [4:0] AGE_LIMIT = 5'd31;

    logic [PAYLOAD_BITS-1:0] open_payload;
    logic [4:0]              open_fill;
    logic [4:0]              open_age;
    logic [PAYLOAD_BITS-1:0] offered_payload;

    // close conditions
    logic       open_empty;
    logic [5:0] fill_sum;
    logic       fits;
    logic       aged;
    logic       drained;
    logic       close_wanted;
    logic       grant_taken;
    logic       offered_free;
    logic       close;
    logic       take;
    logic       start_new;

    assign open_empty = open_fill == 5'd0;
    assign fill_sum = 6'(open_fill) + 6'(record.length);
    assign fits = ~fill_sum[5];
    assign aged = open_age == AGE_LIMIT;
    assign drained = ~trace_enable & upstream_idle & ~record_valid;
    assign close_wanted = ~open_empty & ((record_valid & ~fits) | aged | drained);

    // the grant is a half_clk register, so it is read only in the first core cycle after a half_clk edge
    assign grant_taken = word_grant & half_edge_last;
    assign offered_free = ~word_valid | grant_taken;
    assign close = close_wanted & offered_free;

    // ready is also high with no record, so that it is known while the record register is not yet loaded
    assign record_ready = close | (~close_wanted & (fits | ~record_valid));
    assign take = record_valid & record_ready;
    assign start_new = close | open_empty;

    // open word
    logic                    open_clk;
    logic [PAYLOAD_BITS-1:0] record_alone;
    logic [PAYLOAD_BITS-1:0] record_shifted;

    assign record_alone = PAYLOAD_BITS'(record.nibbles);
    assign record_shifted = record_alone << {open_fill, 2'b00};

    clock_gate u_open_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
        if (start_new)
            open_payload <= record_alone;
        else
            open_payload <= open_payload | record_shifted;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            open_fill <= 5'd0;
            open_age <= 5'd0;
        end else begin
            if (take && start_new)
                open_fill <= record.length;
            else if (take)
                open_fill <= fill_sum[4:0];
            else if (close)
                open_fill <= 5'd0;

            if (start_new)
                open_age <= 5'd0;
            else if (!aged)
                open_age <= open_age + 5'd1;
        end
    end

    // offered word
    logic offered_clk;

    clock_gate u_offered_gate (
        .clk         (clk),
        .enable      (close),
        .test_enable (scan_en),
        .gated_clk   (offered_clk)
    );

    always_ff @(posedge offered_clk)
        offered_payload <= open_payload;

    always_ff @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else if (close)
            word_valid <= 1'b1;
        else if (grant_taken)
            word_valid <= 1'b0;
    end

    assign word_data = {1'b0, lane_id, offered_payload};
    assign busy = ~open_empty | word_valid;

endmodule
