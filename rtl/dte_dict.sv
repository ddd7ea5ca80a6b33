module dte_dict
    import dte_pkg::*;
(
    input  logic       clk,
    input  logic       reset,

    input  logic       head_valid,
    input  slot_t      head,
    output logic       issue_ready,
    input  logic [2:0] queue_free_count,

    output logic       result_valid,
    output result_t    result,

    output logic       traced_pulse,
    output logic       hit_pulse,
    output logic       busy
);

    // issue credit
    // every slot in H or R pushes one queue entry, so a new slot needs a
    // free entry beyond those two
    logic h_valid;
    logic r_valid;

    assign issue_ready = queue_free_count > (3'(h_valid) + 3'(r_valid));

    // H: set index, drives the macro read address
    logic        h_access;
    logic        h_restart;
    logic [63:0] h_value;
    logic [47:0] h_count_field;
    logic [6:0]  h_index;

    always_ff @(posedge clk) begin
        if (reset)
            h_valid <= 1'b0;
        else
            h_valid <= head_valid & issue_ready;
    end

    always_ff @(posedge clk) begin
        h_access <= head.access;
        h_restart <= head.restart;
        h_value <= head.value;
        h_count_field <= head.count_field;
        h_index <= head.pc[6:0] ^ {head.size, head.pc[11:7]};
    end

    // R: macro read, index matches against the two older slots
    logic        r_access;
    logic        r_restart;
    logic [63:0] r_value;
    logic [47:0] r_count_field;
    logic [6:0]  r_index;
    logic        match_u;
    logic        match_w;
    logic [6:0]  u_index;

    always_ff @(posedge clk) begin
        if (reset)
            r_valid <= 1'b0;
        else
            r_valid <= h_valid;
    end

    always_ff @(posedge clk) begin
        r_access <= h_access;
        r_restart <= h_restart;
        r_value <= h_value;
        r_count_field <= h_count_field;
        r_index <= h_index;
        match_u <= h_index == r_index;
        match_w <= h_index == u_index;
    end

    // way macros
    logic [1:0]   u_write;
    logic [63:0]  u_value;
    logic         u_victim;
    logic [127:0] u_data;
    logic [127:0] read_data;

    // the way that is not the victim carries the zero of a first update
    assign u_data[63:0] = u_victim ? 64'd0 : u_value;
    assign u_data[127:64] = u_victim ? u_value : 64'd0;

    ram_128x64 u_way [1:0] (
        .clk           (clk),
        .read_enable   (h_valid & h_access),
        .read_address  (h_index),
        .read_data     (read_data),
        .write_enable  (u_write),
        .write_address (u_index),
        .write_data    (u_data)
    );

    // set state
    logic [127:0] set_valid;
    logic [127:0] mru;
    logic         valid_bit;
    logic         mru_bit;

    assign valid_bit = r_access & ~r_restart & set_valid[r_index];
    assign mru_bit = ~r_restart & mru[r_index];

    // C: way values in the order U, W, macro, zero
    // the selects come from registers, so only the last stage of the
    // multiplexer waits for the macro read data
    logic [1:0]   w_write;
    logic [63:0]  w_value;
    logic         w_victim;
    logic [127:0] w_data;
    logic [63:0]  way [2];

    assign w_data[63:0] = w_victim ? 64'd0 : w_value;
    assign w_data[127:64] = w_victim ? w_value : 64'd0;

    for (genvar i = 0; i < 2; i++) begin : g_select
        logic from_u;
        logic from_w;

        assign from_u = ~r_restart & match_u & u_write[i];
        assign from_w = ~r_restart & match_w & w_write[i];

        always_comb begin
            if (from_u)
                way[i] = u_data[64*i +: 64];
            else if (from_w)
                way[i] = w_data[64*i +: 64];
            else if (valid_bit)
                way[i] = read_data[64*i +: 64];
            else
                way[i] = 64'd0;
        end
    end

    // compare
    logic       hit0;
    logic       hit1;
    logic       hit;
    logic       victim;
    logic       first;
    logic       update;
    logic       miss;
    logic       restart_done;
    logic [1:0] write_next;

    assign hit0 = way[0] == r_value;
    assign hit1 = way[1] == r_value;
    assign hit = hit0 | hit1;
    assign victim = ~mru_bit;
    assign first = ~valid_bit;
    assign update = r_valid & r_access;
    assign miss = update & ~hit;
    assign restart_done = r_valid & r_restart;
    assign write_next[0] = miss & (~victim | first);
    assign write_next[1] = miss & (victim | first);

    // U: write of the updated set
    always_ff @(posedge clk) begin
        if (reset)
            u_write <= 2'b00;
        else
            u_write <= write_next;
    end

    always_ff @(posedge clk) begin
        u_index <= r_index;
        u_value <= r_value;
        u_victim <= victim;
    end

    // W: what U wrote one edge earlier
    // a restart at C cancels it, since the set it wrote is now empty
    always_ff @(posedge clk) begin
        if (reset)
            w_write <= 2'b00;
        else if (restart_done)
            w_write <= 2'b00;
        else
            w_write <= u_write;
    end

    always_ff @(posedge clk) begin
        w_value <= u_value;
        w_victim <= u_victim;
    end

    // valid and mru flops
    // a restart clears every set, then its own access updates its set
    logic new_mru;

    assign new_mru = hit ? ~hit0 : victim;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 128; i++) begin
            if (reset) begin
                set_valid[i] <= 1'b0;
                mru[i] <= 1'b0;
            end else if (update && r_index == 7'(i)) begin
                set_valid[i] <= valid_bit | miss;
                mru[i] <= new_mru;
            end else if (restart_done) begin
                set_valid[i] <= 1'b0;
                mru[i] <= 1'b0;
            end
        end
    end

    // result into the record queue
    assign result_valid = r_valid;
    assign result.access = r_access;
    assign result.restart = r_restart;
    assign result.hit = r_access & hit;
    assign result.hit_way = ~hit0;
    assign result.difference = r_value ^ way[0];
    assign result.count_field = r_count_field;

    assign traced_pulse = update;
    assign hit_pulse = update & hit;
    assign busy = h_valid | r_valid | (|u_write);

endmodule
