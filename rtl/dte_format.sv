module dte_format
    import dte_pkg::*;
(
    input  logic    clk,
    input  logic    reset,
    input  logic    scan_en,

    input  logic    entry_valid,
    input  result_t entry,
    output logic    entry_pop,

    output logic    record_valid,
    output record_t record,
    input  logic    record_ready,

    output logic    busy
);

    // byte mask
    logic [7:0] mask;

    for (genvar i = 0; i < 8; i++) begin : g_mask
        assign mask[i] = |entry.difference[8*i +: 8];
    end

    // non-zero bytes below each byte
    logic [1:0] pair_count [4];
    logic [2:0] quad_count [2];
    logic [2:0] rank [8];
    logic [3:0] byte_count_plus_one;

    for (genvar i = 0; i < 4; i++) begin : g_pair
        assign pair_count[i] = 2'(mask[2*i]) + 2'(mask[2*i+1]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_quad
        assign quad_count[i] = 3'(pair_count[2*i]) + 3'(pair_count[2*i+1]);
    end

    assign rank[0] = 3'd0;
    assign rank[1] = 3'(mask[0]);
    assign rank[2] = 3'(pair_count[0]);
    assign rank[3] = 3'(pair_count[0]) + 3'(mask[2]);
    assign rank[4] = quad_count[0];
    assign rank[5] = quad_count[0] + 3'(mask[4]);
    assign rank[6] = quad_count[0] + 3'(pair_count[2]);
    assign rank[7] = quad_count[0] + 3'(pair_count[2]) + 3'(mask[6]);
    assign byte_count_plus_one = 4'(quad_count[0]) + 4'(quad_count[1]) + 4'd1;

    // byte compaction
    // a zero byte adds nothing to the OR, so the selects need only the rank
    logic [63:0] packed_bytes;

    always_comb begin
        packed_bytes = '0;
        for (int k = 0; k < 8; k++) begin
            for (int i = k; i < 8; i++) begin
                if (rank[i] == 3'(k))
                    packed_bytes[8*k +: 8] = packed_bytes[8*k +: 8] | entry.difference[8*i +: 8];
            end
        end
    end

    // records still owed by the head entry
    logic lead_sent;
    logic filter_sent;
    logic want_restart;
    logic want_drop;
    logic want_filter;
    logic emit_restart;
    logic emit_drop;
    logic emit_filter;
    logic emit_access;
    logic emit_any;
    logic last;
    logic advance;

    assign want_restart = entry.restart & ~lead_sent;
    assign want_drop = ~entry.restart & (entry.count_field[15:0] != 16'd0) & ~lead_sent;
    assign want_filter = ~entry.restart & (entry.count_field[31:16] != 16'd0) & ~filter_sent;

    assign emit_restart = want_restart;
    assign emit_drop = want_drop;
    assign emit_filter = want_filter & ~want_drop;
    assign emit_access = entry.access & ~want_restart & ~want_drop & ~want_filter;
    assign emit_any = emit_restart | emit_drop | emit_filter | emit_access;
    assign last = ~(emit_drop & want_filter) & (emit_access | ~entry.access);

    assign advance = ~record_valid | record_ready;
    assign entry_pop = entry_valid & advance & last;

    always_ff @(posedge clk) begin
        if (reset) begin
            lead_sent <= 1'b0;
            filter_sent <= 1'b0;
        end else if (entry_valid && advance) begin
            lead_sent <= ~last & (lead_sent | emit_restart | emit_drop);
            filter_sent <= ~last & (filter_sent | emit_filter);
        end
    end

    // next record
    record_t next_record;

    always_comb begin
        next_record.length = 5'd0;
        next_record.nibbles = '0;
        if (emit_restart) begin
            next_record.length = 5'd13;
            next_record.nibbles[51:0] = {entry.count_field, CODE_RESTART};
        end else if (emit_drop) begin
            next_record.length = 5'd5;
            next_record.nibbles[19:0] = {entry.count_field[15:0], CODE_DROP};
        end else if (emit_filter) begin
            next_record.length = 5'd5;
            next_record.nibbles[19:0] = {entry.count_field[31:16], CODE_FILTER};
        end else if (entry.hit) begin
            next_record.length = 5'd1;
            next_record.nibbles[3:0] = entry.hit_way ? CODE_HIT1 : CODE_HIT0;
        end else begin
            next_record.length = {byte_count_plus_one, 1'b1};
            next_record.nibbles = {packed_bytes, mask, CODE_MISS};
        end
    end

    // record register
    logic record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (entry_valid & advance),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk)
        record <= next_record;

    always_ff @(posedge clk) begin
        if (reset)
            record_valid <= 1'b0;
        else if (advance)
            record_valid <= entry_valid & emit_any;
    end

    assign busy = record_valid;

endmodule
