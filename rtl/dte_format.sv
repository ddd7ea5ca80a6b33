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

    // records of the head entry
    // a restart ahead of an eight-byte miss would need 32 nibbles, so that
    // restart goes out alone and the miss follows in the next group
    logic restart_sent;
    logic has_drop;
    logic has_filter;
    logic lead_restart;
    logic split;
    logic emit_access;
    logic emit_any;
    logic advance;

    assign has_drop = ~entry.restart & (entry.count_field[15:0] != 16'd0);
    assign has_filter = ~entry.restart & (entry.count_field[31:16] != 16'd0);
    assign lead_restart = entry.restart & ~restart_sent;
    assign split = lead_restart & entry.access & ~entry.hit & (&mask);
    assign emit_access = entry.access & ~split;
    assign emit_any = lead_restart | has_drop | has_filter | emit_access;

    assign advance = ~record_valid | record_ready;
    assign entry_pop = entry_valid & advance & ~split;

    always_ff @(posedge clk) begin
        if (reset)
            restart_sent <= 1'b0;
        else if (entry_valid && advance)
            restart_sent <= split;
    end

    // restart, or drop then filter, from nibble 0
    logic [51:0] lead;
    logic [3:0]  lead_length;

    always_comb begin
        lead = '0;
        lead_length = 4'd0;
        if (lead_restart) begin
            lead = {entry.count_field, CODE_RESTART};
            lead_length = 4'd13;
        end else if (has_drop && has_filter) begin
            lead[39:0] = {entry.count_field[31:16], CODE_FILTER, entry.count_field[15:0], CODE_DROP};
            lead_length = 4'd10;
        end else if (has_drop) begin
            lead[19:0] = {entry.count_field[15:0], CODE_DROP};
            lead_length = 4'd5;
        end else if (has_filter) begin
            lead[19:0] = {entry.count_field[31:16], CODE_FILTER};
            lead_length = 4'd5;
        end
    end

    // hit or miss
    logic [4*MISS_NIBBLES-1:0] access_record;
    logic [4:0]                access_length;

    always_comb begin
        access_record = '0;
        access_length = 5'd0;
        if (emit_access && entry.hit) begin
            access_record[3:0] = entry.hit_way ? CODE_HIT1 : CODE_HIT0;
            access_length = 5'd1;
        end else if (emit_access) begin
            access_record = {packed_bytes, mask, CODE_MISS};
            access_length = {byte_count_plus_one, 1'b1};
        end
    end

    // group
    // behind a restart the miss has at most seven bytes, so its top two nibbles are zero
    record_t      next_record;
    logic [123:0] placed;

    always_comb begin
        case (lead_length)
            4'd5:    placed = {28'd0, access_record, 20'd0};
            4'd10:   placed = {8'd0, access_record, 40'd0};
            4'd13:   placed = {access_record[71:0], 52'd0};
            default: placed = {48'd0, access_record};
        endcase
        next_record.nibbles = placed | 124'(lead);
        next_record.length = 5'(lead_length) + access_length;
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
