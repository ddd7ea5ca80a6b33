module dte_ingress
    import dte_pkg::*;
#(
    parameter int SKID_DEPTH = 2
) (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        ret_valid,
    input  logic        ret_type,
    input  logic [1:0]  ret_size,
    input  logic [11:0] ret_pc,
    input  logic [31:0] ret_addr,
    input  logic [63:0] ret_data,

    input  logic        trace_enable,
    input  logic        trace_loads,
    input  logic        trace_stores,
    input  logic        range0_enable,
    input  logic [31:0] range0_base,
    input  logic [31:0] range0_limit,
    input  logic        range1_enable,
    input  logic [31:0] range1_base,
    input  logic [31:0] range1_limit,
    input  logic        half_edge_last,
    input  logic        restart_request,

    output logic        head_valid,
    output slot_t       head,
    input  logic        issue_ready,

    output logic        drop_pulse,
    output logic        pending,
    output logic        busy
);

    localparam int SLOT_BITS = $bits(slot_t);
    localparam int POINTER_BITS = (SKID_DEPTH > 1) ? $clog2(SKID_DEPTH) : 1;

    // port register
    // the valid bit and the data sit outside the lane clock gate, so that
    // accesses are numbered while the lane is disabled and idle
    logic        p_valid;
    logic        p_type;
    logic [1:0]  p_size;
    logic [11:0] p_pc;
    logic [31:0] p_addr;
    logic [63:0] p_data;
    logic        port_clk;

    always_ff @(posedge clk) begin
        if (reset)
            p_valid <= 1'b0;
        else
            p_valid <= ret_valid;
    end

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (ret_valid),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        p_type <= ret_type;
        p_size <= ret_size;
        p_pc <= ret_pc;
        p_addr <= ret_addr;
        p_data <= ret_data;
    end

    // filters
    logic type_pass;
    logic range0_pass;
    logic range1_pass;
    logic range_pass;
    logic selected;

    assign type_pass = p_type ? trace_stores : trace_loads;
    assign range0_pass = range0_enable & (p_addr >= range0_base) & (p_addr <= range0_limit);
    assign range1_pass = range1_enable & (p_addr >= range1_base) & (p_addr <= range1_limit);
    assign range_pass = ~(range0_enable | range1_enable) | range0_pass | range1_pass;
    assign selected = type_pass & range_pass;

    // value masked to size
    logic [63:0] p_value;

    always_comb begin
        case (p_size)
            2'd0:    p_value = {56'd0, p_data[7:0]};
            2'd1:    p_value = {48'd0, p_data[15:0]};
            2'd2:    p_value = {32'd0, p_data[31:0]};
            default: p_value = p_data;
        endcase
    end

    // filter stage register
    logic        f_valid;
    logic        f_traced;
    logic        f_filtered;
    logic        enable_f;
    logic [1:0]  f_size;
    logic [11:0] f_pc;
    logic [63:0] f_value;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            f_valid <= 1'b0;
            f_traced <= 1'b0;
            f_filtered <= 1'b0;
            enable_f <= 1'b0;
        end else begin
            f_valid <= p_valid;
            f_traced <= p_valid & trace_enable & selected;
            f_filtered <= p_valid & trace_enable & ~selected;
            enable_f <= trace_enable;
        end
    end

    always_ff @(posedge lane_clk) begin
        f_size <= p_size;
        f_pc <= p_pc;
        f_value <= p_value;
    end

    // skid occupancy
    logic [2:0]              skid_count;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic                    skid_empty;
    logic                    skid_full;

    assign skid_empty = skid_count == 3'd0;
    assign skid_full = skid_count == 3'(SKID_DEPTH);

    // pending counts and restart
    logic [47:0] access_number;
    logic [47:0] access_number_next;
    logic [15:0] drop_count;
    logic [15:0] filter_count;
    logic        restart_pending;
    logic        counts_pending;

    assign access_number_next = access_number + 48'(f_valid);
    assign counts_pending = (drop_count != 16'd0) | (filter_count != 16'd0);

    // slot creation
    // a record-only slot is made only when it can go straight to H, so the
    // skid holds accesses alone and absorbs exactly SKID_DEPTH of them. A
    // filter count is held while filtered accesses keep coming, so that a
    // filtered stream does not send one record per access.
    logic  room;
    logic  count_flush;
    logic  access_slot;
    logic  record_slot;
    logic  slot_valid;
    logic  dropped;
    slot_t slot;

    assign room = ~skid_full | issue_ready;
    assign count_flush = (drop_count != 16'd0) | (counts_pending & (~f_filtered | (filter_count == 16'hffff)));
    assign access_slot = f_traced & room;
    assign record_slot = ~f_traced & skid_empty & issue_ready & (restart_pending | count_flush);
    assign slot_valid = access_slot | record_slot;
    assign dropped = f_traced & ~room;

    always_comb begin
        slot.access = f_traced;
        slot.restart = restart_pending;
        slot.size = f_size;
        slot.pc = f_pc;
        slot.value = f_value;
        if (!restart_pending)
            slot.count_field = {16'd0, filter_count, drop_count};
        else if (f_traced)
            slot.count_field = access_number;
        else
            slot.count_field = access_number_next;
    end

    // skid entries, oldest at the read pointer
    logic [SLOT_BITS-2:0] stored [SKID_DEPTH];
    logic                 skid_push;
    logic                 skid_pop;

    assign skid_push = slot_valid & ~(skid_empty & issue_ready);
    assign skid_pop = issue_ready & ~skid_empty;

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
        logic                 entry_clk;
        logic [SLOT_BITS-2:0] held;

        clock_gate u_entry_gate (
            .clk         (lane_clk),
            .enable      (skid_push && write_pointer == POINTER_BITS'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
            held <= slot[SLOT_BITS-2:0];

        assign stored[i] = held;
    end

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(SKID_DEPTH - 1))
            return '0;
        return pointer + 1'b1;
    endfunction

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            skid_count <= 3'd0;
            read_pointer <= '0;
            write_pointer <= '0;
        end else begin
            skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
            if (skid_push)
                write_pointer <= advance(write_pointer);
            if (skid_pop)
                read_pointer <= advance(read_pointer);
        end
    end

    // head towards the dictionary
    assign head_valid = ~skid_empty | slot_valid;
    assign head = skid_empty ? slot : {1'b1, stored[read_pointer]};

    // counts and restart update
    // an overflowing count wraps to zero, and counts older than a restart
    // are dropped when the restart leaves in a slot
    logic drop_counted;
    logic filter_counted;
    logic overflow;
    logic restart_event;

    assign drop_counted = dropped & ~restart_pending;
    assign filter_counted = f_filtered & ~restart_pending;
    assign overflow = (drop_counted & (drop_count == 16'hffff)) | (filter_counted & ~slot_valid & (filter_count == 16'hffff));
    // enable_f resets to 0, so a lane that is enabled when its reset ends restarts
    assign restart_event = trace_enable & (~enable_f | (restart_request & half_edge_last));

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            access_number <= '0;
            restart_pending <= 1'b0;
            drop_count <= '0;
            filter_count <= '0;
        end else begin
            access_number <= access_number_next;
            restart_pending <= trace_enable & ((restart_pending & ~slot_valid) | restart_event | overflow);
            drop_count <= (slot_valid ? 16'd0 : drop_count) + 16'(drop_counted);
            filter_count <= (slot_valid ? 16'd0 : filter_count) + 16'(filter_counted);
        end
    end

    assign drop_pulse = dropped;
    assign pending = f_traced | f_filtered | ~skid_empty | counts_pending | restart_pending;
    // enable_f keeps the lane clock for one edge after tracing is disabled, so
    // that the next enable is seen as a rise and restarts the lane
    assign busy = p_valid | f_valid | pending | enable_f;

endmodule
