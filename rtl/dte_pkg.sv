package dte_pkg;

    localparam int LANES = 8;
    localparam int WORD_NIBBLES = 31;
    localparam int MISS_NIBBLES = 19;
    localparam int SYNC_TAG = 8;

    // record codes
    localparam logic [3:0] CODE_PAD     = 4'd0;
    localparam logic [3:0] CODE_HIT0    = 4'd1;
    localparam logic [3:0] CODE_HIT1    = 4'd2;
    localparam logic [3:0] CODE_MISS    = 4'd3;
    localparam logic [3:0] CODE_DROP    = 4'd4;
    localparam logic [3:0] CODE_FILTER  = 4'd5;
    localparam logic [3:0] CODE_RESTART = 4'd6;

    // one skid or pipeline slot: an access, a restart, pending counts, or a mix.
    // count_field holds {16'b0, filter count, drop count}, or with restart set
    // the access number that the restart record carries
    typedef struct packed {
        logic        access;
        logic        restart;
        logic [1:0]  size;
        logic [11:0] pc;
        logic [63:0] value;
        logic [47:0] count_field;
    } slot_t;

    // a slot after the dictionary compare
    typedef struct packed {
        logic        access;
        logic        restart;
        logic        hit;
        logic        hit_way;
        logic [63:0] difference;
        logic [47:0] count_field;
    } result_t;

    // the records of one queue entry, nibble 0 in bits 3:0, at most one word
    typedef struct packed {
        logic [4:0]   length;
        logic [123:0] nibbles;
    } record_t;

endpackage
