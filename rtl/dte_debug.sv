module dte_debug (
    input  logic         clk,
    input  logic         reset,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         trace_enable,
    output logic [7:0]   lane_enable,
    output logic         trace_loads,
    output logic         trace_stores,
    output logic         range0_enable,
    output logic [31:0]  range0_base,
    output logic [31:0]  range0_limit,
    output logic         range1_enable,
    output logic [31:0]  range1_base,
    output logic [31:0]  range1_limit,
    output logic [15:0]  sync_interval,
    output logic [63:0]  timestamp,
    output logic [1:0]   counter_select,
    input  logic [255:0] counter_value
);

    // word offsets
    localparam logic [9:0] INDEX_ID             = 10'h000;
    localparam logic [9:0] INDEX_CONTROL        = 10'h001;
    localparam logic [9:0] INDEX_FILTER         = 10'h002;
    localparam logic [9:0] INDEX_RANGE0_BASE    = 10'h004;
    localparam logic [9:0] INDEX_RANGE0_LIMIT   = 10'h005;
    localparam logic [9:0] INDEX_RANGE1_BASE    = 10'h006;
    localparam logic [9:0] INDEX_RANGE1_LIMIT   = 10'h007;
    localparam logic [9:0] INDEX_SYNC_INTERVAL  = 10'h008;
    localparam logic [9:0] INDEX_TIMESTAMP_LOW  = 10'h00A;
    localparam logic [9:0] INDEX_TIMESTAMP_HIGH = 10'h00B;

    localparam logic [31:0] ID_VALUE = 32'hC0B10001;

    // address phase decode
    logic [9:0] address_index;
    logic       transfer;
    logic       counter_address;
    logic       register_address;
    logic       size_bad;
    logic       transfer_error;
    logic       transfer_write;
    logic       transfer_read;

    assign address_index = haddr[11:2];
    assign transfer = ~reset & hsel & hready & htrans[1];
    assign counter_address = (haddr[11:7] == 5'b00010) & (haddr[3:2] != 2'b11);

    always_comb begin
        case (address_index)
            INDEX_ID,
            INDEX_CONTROL,
            INDEX_FILTER,
            INDEX_RANGE0_BASE,
            INDEX_RANGE0_LIMIT,
            INDEX_RANGE1_BASE,
            INDEX_RANGE1_LIMIT,
            INDEX_SYNC_INTERVAL,
            INDEX_TIMESTAMP_LOW,
            INDEX_TIMESTAMP_HIGH: register_address = 1'b1;
            default: register_address = 1'b0;
        endcase
    end

    assign size_bad = hsize[2] | (hsize[1] & hsize[0]);
    assign transfer_error = transfer & (size_bad | ~(register_address | counter_address));
    assign transfer_write = transfer & ~transfer_error & hwrite;
    assign transfer_read = transfer & ~transfer_error & ~hwrite;

    // byte strobes
    logic [3:0] strobe;

    always_comb begin
        case (hsize[1:0])
            2'd0: strobe = 4'b0001 << haddr[1:0];
            2'd1: strobe = haddr[1] ? 4'b1100 : 4'b0011;
            default: strobe = 4'b1111;
        endcase
    end

    // data phase state
    logic       write_pending;
    logic [9:0] write_index;
    logic [3:0] write_strobe;
    logic       read_wait;
    logic       read_counter;
    logic [9:0] read_index;
    logic       error_first;
    logic       error_second;
    logic       read_now;
    logic       read_delayed;

    // a read meeting a write's data phase waits one cycle, so it can return the written value
    assign read_delayed = transfer_read & (counter_address | write_pending);
    assign read_now = transfer_read & ~read_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
            read_wait <= 1'b0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end
        else begin
            write_pending <= transfer_write;
            read_wait <= read_delayed;
            error_first <= transfer_error;
            error_second <= error_first;
        end
    end

    always_ff @(posedge clk) begin
        if (transfer_write) begin
            write_index <= address_index;
            write_strobe <= strobe;
        end
        if (read_delayed) begin
            read_index <= address_index;
            read_counter <= counter_address;
        end
    end

    // counter kind for the lanes, held until the next counter read
    always_ff @(posedge clk) begin
        if (reset)
            counter_select <= 2'd0;
        else if (read_delayed & counter_address)
            counter_select <= haddr[3:2];
    end

    assign hreadyout = ~(read_wait | error_first);
    assign hresp = error_first | error_second;

    // register writes
    logic [31:0] write_mask;
    logic        write_control;
    logic        write_filter;
    logic        write_range0_base;
    logic        write_range0_limit;
    logic        write_range1_base;
    logic        write_range1_limit;
    logic        write_sync_interval;
    logic        write_timestamp_low;
    logic        write_timestamp_high;

    assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign write_control = write_pending & (write_index == INDEX_CONTROL);
    assign write_filter = write_pending & (write_index == INDEX_FILTER);
    assign write_range0_base = write_pending & (write_index == INDEX_RANGE0_BASE);
    assign write_range0_limit = write_pending & (write_index == INDEX_RANGE0_LIMIT);
    assign write_range1_base = write_pending & (write_index == INDEX_RANGE1_BASE);
    assign write_range1_limit = write_pending & (write_index == INDEX_RANGE1_LIMIT);
    assign write_sync_interval = write_pending & (write_index == INDEX_SYNC_INTERVAL);
    assign write_timestamp_low = write_pending & (write_index == INDEX_TIMESTAMP_LOW);
    assign write_timestamp_high = write_pending & (write_index == INDEX_TIMESTAMP_HIGH);

    logic [7:0]  core_enable;
    logic [31:0] control_value;
    logic [31:0] filter_value;
    logic [31:0] sync_interval_value;

    assign control_value = {16'd0, core_enable, 7'd0, trace_enable};
    assign filter_value = {26'd0, trace_stores, trace_loads, 2'd0, range1_enable, range0_enable};
    assign sync_interval_value = {16'd0, sync_interval};

    always_ff @(posedge clk) begin
        if (reset) begin
            trace_enable <= 1'b0;
            core_enable <= 8'd0;
            range0_enable <= 1'b0;
            range1_enable <= 1'b0;
            trace_loads <= 1'b1;
            trace_stores <= 1'b1;
            range0_base <= 32'd0;
            range0_limit <= 32'd0;
            range1_base <= 32'd0;
            range1_limit <= 32'd0;
            sync_interval <= 16'h0100;
        end
        else begin
            if (write_control & write_strobe[0])
                trace_enable <= hwdata[0];
            if (write_control & write_strobe[1])
                core_enable <= hwdata[15:8];
            if (write_filter & write_strobe[0]) begin
                range0_enable <= hwdata[0];
                range1_enable <= hwdata[1];
                trace_loads <= hwdata[4];
                trace_stores <= hwdata[5];
            end
            if (write_range0_base)
                range0_base <= (range0_base & ~write_mask) | (hwdata & write_mask);
            if (write_range0_limit)
                range0_limit <= (range0_limit & ~write_mask) | (hwdata & write_mask);
            if (write_range1_base)
                range1_base <= (range1_base & ~write_mask) | (hwdata & write_mask);
            if (write_range1_limit)
                range1_limit <= (range1_limit & ~write_mask) | (hwdata & write_mask);
            if (write_sync_interval)
                sync_interval <= (sync_interval & ~write_mask[15:0]) | (hwdata[15:0] & write_mask[15:0]);
        end
    end

    assign lane_enable = core_enable & {8{trace_enable}};

    // timestamp; a write to either half skips that edge's increment
    always_ff @(posedge clk) begin
        if (reset)
            timestamp <= 64'd0;
        else if (write_timestamp_low)
            timestamp[31:0] <= (timestamp[31:0] & ~write_mask) | (hwdata & write_mask);
        else if (write_timestamp_high)
            timestamp[63:32] <= (timestamp[63:32] & ~write_mask) | (hwdata & write_mask);
        else
            timestamp <= timestamp + 64'd1;
    end

    // read data
    logic [9:0]  register_index;
    logic [31:0] register_data;
    logic [31:0] counter_data;

    assign register_index = read_wait ? read_index : address_index;

    always_comb begin
        case (register_index)
            INDEX_ID: register_data = ID_VALUE;
            INDEX_CONTROL: register_data = control_value;
            INDEX_FILTER: register_data = filter_value;
            INDEX_RANGE0_BASE: register_data = range0_base;
            INDEX_RANGE0_LIMIT: register_data = range0_limit;
            INDEX_RANGE1_BASE: register_data = range1_base;
            INDEX_RANGE1_LIMIT: register_data = range1_limit;
            INDEX_SYNC_INTERVAL: register_data = sync_interval_value;
            INDEX_TIMESTAMP_LOW: register_data = timestamp[31:0];
            INDEX_TIMESTAMP_HIGH: register_data = timestamp[63:32];
            default: register_data = 32'd0;
        endcase
    end

    assign counter_data = counter_value[32 * read_index[4:2] +: 32];

    always_ff @(posedge clk) begin
        if (reset)
            hrdata <= 32'd0;
        else if (read_wait)
            hrdata <= read_counter ? counter_data : register_data;
        else if (read_now)
            hrdata <= register_data;
    end

endmodule
