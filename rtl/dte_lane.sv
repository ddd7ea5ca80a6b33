module dte_lane
    import dte_pkg::*;
#(
    parameter int SKID_DEPTH = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [2:0]   lane_id,

    input  logic         ret_valid,
    input  logic         ret_type,
    input  logic [1:0]   ret_size,
    input  logic [11:0]  ret_pc,
    input  logic [31:0]  ret_addr,
    input  logic [63:0]  ret_data,

    input  logic         trace_enable,
    input  logic         trace_loads,
    input  logic         trace_stores,
    input  logic         range0_enable,
    input  logic [31:0]  range0_base,
    input  logic [31:0]  range0_limit,
    input  logic         range1_enable,
    input  logic [31:0]  range1_base,
    input  logic [31:0]  range1_limit,

    input  logic         half_edge_last,
    input  logic         restart_request,
    output logic         word_valid,
    output logic [127:0] word_data,
    input  logic         word_grant,

    input  logic [1:0]   counter_select,
    output logic [31:0]  counter_value
);

    // lane clock
    logic lane_clk;
    logic ingress_pending;
    logic ingress_busy;
    logic dict_busy;
    logic queue_busy;
    logic format_busy;
    logic packer_busy;
    logic lane_active;

    assign lane_active = reset | trace_enable | ingress_busy | dict_busy | queue_busy | format_busy | packer_busy;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_active),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ingress
    logic  head_valid;
    slot_t head;
    logic  issue_ready;
    logic  drop_pulse;

    dte_ingress #(
        .SKID_DEPTH (SKID_DEPTH)
    ) u_ingress (
        .clk             (clk),
        .lane_clk        (lane_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .ret_valid       (ret_valid),
        .ret_type        (ret_type),
        .ret_size        (ret_size),
        .ret_pc          (ret_pc),
        .ret_addr        (ret_addr),
        .ret_data        (ret_data),
        .trace_enable    (trace_enable),
        .trace_loads     (trace_loads),
        .trace_stores    (trace_stores),
        .range0_enable   (range0_enable),
        .range0_base     (range0_base),
        .range0_limit    (range0_limit),
        .range1_enable   (range1_enable),
        .range1_base     (range1_base),
        .range1_limit    (range1_limit),
        .half_edge_last  (half_edge_last),
        .restart_request (restart_request),
        .head_valid      (head_valid),
        .head            (head),
        .issue_ready     (issue_ready),
        .drop_pulse      (drop_pulse),
        .pending         (ingress_pending),
        .busy            (ingress_busy)
    );

    // dictionary
    logic [2:0] queue_free_count;
    logic       result_valid;
    result_t    result;
    logic       traced_pulse;
    logic       hit_pulse;

    dte_dict u_dict (
        .clk              (lane_clk),
        .reset            (reset),
        .head_valid       (head_valid),
        .head             (head),
        .issue_ready      (issue_ready),
        .queue_free_count (queue_free_count),
        .result_valid     (result_valid),
        .result           (result),
        .traced_pulse     (traced_pulse),
        .hit_pulse        (hit_pulse),
        .busy             (dict_busy)
    );

    // record queue
    logic    entry_valid;
    result_t entry;
    logic    entry_pop;

    dte_queue u_queue (
        .clk          (lane_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result       (result),
        .free_count   (queue_free_count),
        .entry_valid  (entry_valid),
        .entry        (entry),
        .entry_pop    (entry_pop),
        .busy         (queue_busy)
    );

    // formatter
    logic    record_valid;
    record_t record;
    logic    record_ready;

    dte_format u_format (
        .clk          (lane_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .entry_valid  (entry_valid),
        .entry        (entry),
        .entry_pop    (entry_pop),
        .record_valid (record_valid),
        .record       (record),
        .record_ready (record_ready),
        .busy         (format_busy)
    );

    // packer
    logic upstream_idle;

    assign upstream_idle = ~(ingress_pending | dict_busy | queue_busy | format_busy);

    dte_packer u_packer (
        .clk            (lane_clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .lane_id        (lane_id),
        .trace_enable   (trace_enable),
        .upstream_idle  (upstream_idle),
        .half_edge_last (half_edge_last),
        .record_valid   (record_valid),
        .record         (record),
        .record_ready   (record_ready),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_grant     (word_grant),
        .busy           (packer_busy)
    );

    // counters
    logic [31:0] traced_count;
    logic [31:0] hit_count;
    logic [31:0] drop_count;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            traced_count <= '0;
            hit_count <= '0;
            drop_count <= '0;
        end else begin
            traced_count <= traced_count + 32'(traced_pulse);
            hit_count <= hit_count + 32'(hit_pulse);
            drop_count <= drop_count + 32'(drop_pulse);
        end
    end

    // counter read register
    // on the ungated clock, so a read sees a fresh value while the lane sleeps
    always_ff @(posedge clk) begin
        case (counter_select)
            2'd0:    counter_value <= traced_count;
            2'd1:    counter_value <= hit_count;
            2'd2:    counter_value <= drop_count;
            default: counter_value <= 32'd0;
        endcase
    end

endmodule
