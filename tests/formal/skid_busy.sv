// free lane clock and empty RAMs: the busy flags do not depend on data
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
    assign gated_clk = clk;
endmodule

module ram_128x64 (
    input  logic clk, input logic read_enable, input logic [6:0] read_address, output logic [63:0] read_data,
    input  logic write_enable, input logic [6:0] write_address, input logic [63:0] write_data);
    assign read_data = '0;
endmodule

module skid_busy
    import dte_pkg::*;
#(parameter int SKID_DEPTH = 1, parameter bit QUEUE_TERM = 1) (
    input logic clk,
    input logic reset,
    input logic ret_valid, input logic ret_type, input logic [1:0] ret_size, input logic [11:0] ret_pc,
    input logic [31:0] ret_addr, input logic [63:0] ret_data,
    input logic trace_enable, input logic trace_loads, input logic trace_stores,
    input logic range0_enable, input logic [31:0] range0_base, input logic [31:0] range0_limit,
    input logic range1_enable, input logic [31:0] range1_base, input logic [31:0] range1_limit,
    input logic half_edge_last, input logic restart_request,
    input logic pop_request
);
    logic head_valid; slot_t head; logic issue_ready; logic drop_pulse; logic pending; logic busy;
    logic [2:0] free_count; logic result_valid; result_t result; logic traced_pulse, hit_pulse, dict_busy;
    logic entry_valid; result_t entry; logic queue_busy; logic entry_pop;

    assign entry_pop = pop_request & entry_valid;

    dte_ingress #(.SKID_DEPTH(SKID_DEPTH)) u_ingress (
        .clk(clk), .lane_clk(clk), .reset(reset), .scan_en(1'b0),
        .ret_valid(ret_valid), .ret_type(ret_type), .ret_size(ret_size), .ret_pc(ret_pc), .ret_addr(ret_addr), .ret_data(ret_data),
        .trace_enable(trace_enable), .trace_loads(trace_loads), .trace_stores(trace_stores),
        .range0_enable(range0_enable), .range0_base(range0_base), .range0_limit(range0_limit),
        .range1_enable(range1_enable), .range1_base(range1_base), .range1_limit(range1_limit),
        .half_edge_last(half_edge_last), .restart_request(restart_request),
        .head_valid(head_valid), .head(head), .issue_ready(issue_ready),
        .drop_pulse(drop_pulse), .pending(pending), .busy(busy));

    dte_dict u_dict (.clk(clk), .reset(reset), .head_valid(head_valid), .head(head), .issue_ready(issue_ready),
        .queue_free_count(free_count), .result_valid(result_valid), .result(result),
        .traced_pulse(traced_pulse), .hit_pulse(hit_pulse), .busy(dict_busy));

    dte_queue u_queue (.clk(clk), .reset(reset), .scan_en(1'b0), .result_valid(result_valid), .result(result),
        .free_count(free_count), .entry_valid(entry_valid), .entry(entry), .entry_pop(entry_pop), .busy(queue_busy));

    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;
    always_comb if (!started) assume (reset);

    // an access waits in the skid only while the dictionary or the record queue
    // is busy, so the skid's term in the ingress's pending flag adds nothing
    always_comb if (started && !reset) assert (u_ingress.skid_empty || dict_busy || (QUEUE_TERM && queue_busy));
endmodule
