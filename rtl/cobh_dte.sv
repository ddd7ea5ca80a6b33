module cobh_dte #(
    parameter int SKID_DEPTH = 1
) (
    input  logic         core_clk,
    input  logic         div_sync,
    input  logic         core_rst_n,
    input  logic         trace_rst_n,
    input  logic         dbg_rst_n,

    input  logic        ret0_valid,
    input  logic        ret0_type,
    input  logic [1:0]  ret0_size,
    input  logic [11:0] ret0_pc,
    input  logic [31:0] ret0_addr,
    input  logic [63:0] ret0_data,

    input  logic        ret1_valid,
    input  logic        ret1_type,
    input  logic [1:0]  ret1_size,
    input  logic [11:0] ret1_pc,
    input  logic [31:0] ret1_addr,
    input  logic [63:0] ret1_data,

    input  logic        ret2_valid,
    input  logic        ret2_type,
    input  logic [1:0]  ret2_size,
    input  logic [11:0] ret2_pc,
    input  logic [31:0] ret2_addr,
    input  logic [63:0] ret2_data,

    input  logic        ret3_valid,
    input  logic        ret3_type,
    input  logic [1:0]  ret3_size,
    input  logic [11:0] ret3_pc,
    input  logic [31:0] ret3_addr,
    input  logic [63:0] ret3_data,

    input  logic        ret4_valid,
    input  logic        ret4_type,
    input  logic [1:0]  ret4_size,
    input  logic [11:0] ret4_pc,
    input  logic [31:0] ret4_addr,
    input  logic [63:0] ret4_data,

    input  logic        ret5_valid,
    input  logic        ret5_type,
    input  logic [1:0]  ret5_size,
    input  logic [11:0] ret5_pc,
    input  logic [31:0] ret5_addr,
    input  logic [63:0] ret5_data,

    input  logic        ret6_valid,
    input  logic        ret6_type,
    input  logic [1:0]  ret6_size,
    input  logic [11:0] ret6_pc,
    input  logic [31:0] ret6_addr,
    input  logic [63:0] ret6_data,

    input  logic        ret7_valid,
    input  logic        ret7_type,
    input  logic [1:0]  ret7_size,
    input  logic [11:0] ret7_pc,
    input  logic [31:0] ret7_addr,
    input  logic [63:0] ret7_data,
    output logic         trace_valid,
    output logic [127:0] trace_data,
    input  logic         trace_ready,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic         ahb_hmastlock,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // clocks
    logic       clk;
    logic       half_clk;
    logic       quarter_clk;
    logic       half_edge_last;

    dte_clocks u_clocks (
        .core_clk       (core_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .div_sync       (div_sync),
        .clk            (clk),
        .half_clk       (half_clk),
        .quarter_clk    (quarter_clk),
        .half_edge_last (half_edge_last)
    );

    // resets
    logic core_reset;
    logic trace_reset;
    logic debug_reset;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_in_n (core_rst_n),
        .reset_out  (core_reset)
    );

    reset_sync u_trace_reset_sync (
        .clk        (half_clk),
        .reset_in_n (trace_rst_n),
        .reset_out  (trace_reset)
    );

    reset_sync u_debug_reset_sync (
        .clk        (quarter_clk),
        .reset_in_n (dbg_rst_n),
        .reset_out  (debug_reset)
    );

    // configuration
    logic [7:0]  lane_enable;
    logic        trace_enable;
    logic        trace_loads;
    logic        trace_stores;
    logic        range0_enable;
    logic [31:0] range0_base;
    logic [31:0] range0_limit;
    logic        range1_enable;
    logic [31:0] range1_base;
    logic [31:0] range1_limit;
    logic [15:0] sync_interval;
    logic [63:0] timestamp;
    logic [1:0]  counter_select;
    logic [255:0] counter_value;

    dte_debug u_debug (
        .clk            (quarter_clk),
        .reset          (debug_reset),
        .hsel           (ahb_hsel),
        .haddr          (ahb_haddr),
        .htrans         (ahb_htrans),
        .hwrite         (ahb_hwrite),
        .hsize          (ahb_hsize),
        .hburst         (ahb_hburst),
        .hprot          (ahb_hprot),
        .hmastlock      (ahb_hmastlock),
        .hwdata         (ahb_hwdata),
        .hready         (ahb_hready),
        .hrdata         (ahb_hrdata),
        .hreadyout      (ahb_hreadyout),
        .hresp          (ahb_hresp),
        .trace_enable   (trace_enable),
        .lane_enable    (lane_enable),
        .trace_loads    (trace_loads),
        .trace_stores   (trace_stores),
        .range0_enable  (range0_enable),
        .range0_base    (range0_base),
        .range0_limit   (range0_limit),
        .range1_enable  (range1_enable),
        .range1_base    (range1_base),
        .range1_limit   (range1_limit),
        .sync_interval  (sync_interval),
        .timestamp      (timestamp),
        .counter_select (counter_select),
        .counter_value  (counter_value)
    );

    // retirement ports by lane
    logic [7:0] lane_valid;
    assign lane_valid = {ret7_valid, ret6_valid, ret5_valid, ret4_valid, ret3_valid, ret2_valid, ret1_valid, ret0_valid};

    logic [7:0] lane_type;
    assign lane_type = {ret7_type, ret6_type, ret5_type, ret4_type, ret3_type, ret2_type, ret1_type, ret0_type};

    logic [15:0] lane_size;
    assign lane_size = {ret7_size, ret6_size, ret5_size, ret4_size, ret3_size, ret2_size, ret1_size, ret0_size};

    logic [95:0] lane_pc;
    assign lane_pc = {ret7_pc, ret6_pc, ret5_pc, ret4_pc, ret3_pc, ret2_pc, ret1_pc, ret0_pc};

    logic [255:0] lane_addr;
    assign lane_addr = {ret7_addr, ret6_addr, ret5_addr, ret4_addr, ret3_addr, ret2_addr, ret1_addr, ret0_addr};

    logic [511:0] lane_data;
    assign lane_data = {ret7_data, ret6_data, ret5_data, ret4_data, ret3_data, ret2_data, ret1_data, ret0_data};

    // lanes
    logic [7:0]    word_valid;
    logic [1023:0] word_data;
    logic [7:0]    word_grant;
    logic          restart_request;

    dte_lane #(
        .SKID_DEPTH (SKID_DEPTH)
    ) u_lane [7:0] (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .lane_id         ({3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
        .ret_valid       (lane_valid),
        .ret_type        (lane_type),
        .ret_size        (lane_size),
        .ret_pc          (lane_pc),
        .ret_addr        (lane_addr),
        .ret_data        (lane_data),
        .trace_enable    (lane_enable),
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
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_grant      (word_grant),
        .counter_select  (counter_select),
        .counter_value   (counter_value)
    );

    // output stage
    dte_out u_out (
        .clk             (half_clk),
        .reset           (trace_reset),
        .scan_en         (scan_en),
        .lanes_in_reset  (core_reset),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_grant      (word_grant),
        .restart_request (restart_request),
        .trace_enable    (trace_enable),
        .sync_interval   (sync_interval),
        .timestamp       (timestamp),
        .trace_valid     (trace_valid),
        .trace_data      (trace_data),
        .trace_ready     (trace_ready)
    );

    // chains are stitched after placement
    assign scan_out = '0;

endmodule
