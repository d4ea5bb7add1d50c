module register_bridge #(
    parameter int MISS_ENTRIES = 48
) (
    input  logic        reg_clk,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        acknowledge_toggle_async,
    input  logic [31:0] read_data_async,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        enable,
    output logic [63:0] record_base,
    output logic        request_toggle,
    output logic [7:0]  request_address
);

    localparam logic [7:0] ADDRESS_PARAMS = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_BASE_LOW = 8'h04;
    localparam logic [7:0] ADDRESS_BASE_HIGH = 8'h05;
    localparam logic [4:0] COUNTER_PAGE = 5'b00010;
    localparam logic [31:0] PARAMS_VALUE = {16'd256, 8'd4, 8'(MISS_ENTRIES)};

    logic        acknowledge;
    logic        acknowledge_synced;
    logic        core_pending;
    logic        core_done;
    logic        select_core;
    logic        access_start;
    logic        write_start;
    logic        local_read_start;
    logic        core_read_start;
    logic        base_low_load;
    logic        base_high_load;
    logic        base_low_clock;
    logic        base_high_clock;
    logic        enabled_base_load;
    logic        enabled_base_clock;
    logic        address_clock;
    logic        rdata_clock;
    logic [26:0] record_base_low;
    logic [31:0] record_base_high;
    logic [58:0] enabled_base;
    logic [31:0] local_value;

    // decode
    assign select_core = (reg_addr == ADDRESS_STATUS) | (reg_addr[7:3] == COUNTER_PAGE);

    assign access_start = reg_req & !acknowledge & !core_pending;
    assign write_start = access_start & reg_write;
    assign local_read_start = access_start & !reg_write & !select_core;
    assign core_read_start = access_start & !reg_write & select_core;

    // core handshake
    sync_cell acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (acknowledge_toggle_async),
        .data_out (acknowledge_synced)
    );

    assign core_done = request_toggle & acknowledge_synced;

    // a core read raises request_toggle one cycle after its address and lowers
    // it when done, and the next read waits for the acknowledge to fall. a core
    // reset clears the acknowledge, so it cannot complete a read still waiting.
    always_ff @(posedge reg_clk) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
            core_pending <= 1'b0;
            request_toggle <= 1'b0;
        end
        else begin
            acknowledge <= (acknowledge & reg_req) | write_start | local_read_start | core_done;
            core_pending <= core_read_start | (core_pending & !core_done);
            request_toggle <= core_pending & !acknowledge_synced;
        end
    end

    assign reg_ack = acknowledge & reset_n;

    clock_gate address_gate (
        .clk         (reg_clk),
        .enable      (core_read_start | !reset_n),
        .test_enable (scan_enable),
        .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
        if (!reset_n) begin
            request_address <= '0;
        end
        else begin
            request_address <= reg_addr;
        end
    end

    // configuration
    always_ff @(posedge reg_clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
        end
        else if (write_start & (reg_addr == ADDRESS_CONTROL)) begin
            enable <= reg_wdata[0];
        end
    end

    assign base_low_load = write_start & (reg_addr == ADDRESS_BASE_LOW) & !enable;
    assign base_high_load = write_start & (reg_addr == ADDRESS_BASE_HIGH) & !enable;

    clock_gate base_low_gate (
        .clk         (reg_clk),
        .enable      (base_low_load | !reset_n),
        .test_enable (scan_enable),
        .gated_clk   (base_low_clock)
    );

    always_ff @(posedge base_low_clock) begin
        if (!reset_n) begin
            record_base_low <= '0;
        end
        else begin
            record_base_low <= reg_wdata[31:5];
        end
    end

    clock_gate base_high_gate (
        .clk         (reg_clk),
        .enable      (base_high_load | !reset_n),
        .test_enable (scan_enable),
        .gated_clk   (base_high_clock)
    );

    always_ff @(posedge base_high_clock) begin
        if (!reset_n) begin
            record_base_high <= '0;
        end
        else begin
            record_base_high <= reg_wdata;
        end
    end

    // the core copies RECORD_BASE as it stood when ENABLE was set. A register
    // reset clears RECORD_BASE at once but reaches the core's ENABLE two clk
    // edges later, so this copy takes no reset.
    assign enabled_base_load = reset_n & write_start & (reg_addr == ADDRESS_CONTROL) & reg_wdata[0] & !enable;

    clock_gate enabled_base_gate (
        .clk         (reg_clk),
        .enable      (enabled_base_load),
        .test_enable (scan_enable),
        .gated_clk   (enabled_base_clock)
    );

    always_ff @(posedge enabled_base_clock) begin
        enabled_base <= {record_base_high, record_base_low};
    end

    assign record_base = {enabled_base, 5'b00000};

    // read data
    always_comb begin
        case (reg_addr)
            ADDRESS_PARAMS: local_value = PARAMS_VALUE;
            ADDRESS_CONTROL: local_value = {31'd0, enable};
            ADDRESS_BASE_LOW: local_value = {record_base_low, 5'b00000};
            ADDRESS_BASE_HIGH: local_value = record_base_high;
            default: local_value = '0;
        endcase
    end

    clock_gate rdata_gate (
        .clk         (reg_clk),
        .enable      (local_read_start | core_done | !reset_n),
        .test_enable (scan_enable),
        .gated_clk   (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        if (!reset_n) begin
            reg_rdata <= '0;
        end
        else if (core_pending) begin
            reg_rdata <= read_data_async;
        end
        else begin
            reg_rdata <= local_value;
        end
    end

    // core read data holds from the acknowledge to its capture
    logic [31:0] read_data_previous;

    always_ff @(posedge reg_clk) begin
        read_data_previous <= read_data_async;
        if (core_done && reset_n)
            assert (read_data_async == read_data_previous);
    end

endmodule
