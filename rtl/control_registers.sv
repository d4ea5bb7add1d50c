module control_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        enable_async,
    input  logic [63:0] record_base_async,
    input  logic        request_toggle_async,
    input  logic [7:0]  request_address_async,
    input  logic        core_idle,
    input  logic        event_lookup_accepted,
    input  logic        event_hit,
    input  logic        event_allocated,
    input  logic        event_merged,
    input  logic        event_error,
    input  logic        event_invalidate,
    input  logic        event_line_cleared,
    input  logic        event_cancelled,
    output logic        core_running,
    output logic        core_load,
    output logic [63:0] record_base,
    output logic        acknowledge_toggle,
    output logic [31:0] read_data
);

    localparam logic [7:0] ADDRESS_STATUS = 8'h02;

    logic        enable_synced;
    logic        request_synced;
    logic        core_stopped;
    logic        address_held;
    logic        data_served;
    logic        address_load;
    logic        data_load;
    logic        base_clock;
    logic        address_clock;
    logic        data_clock;
    logic [7:0]  address;
    logic [31:0] selected_value;
    logic [7:0]  events;
    logic [7:0]  events_registered;
    logic [7:0]  counter_clock;
    logic [7:0][31:0] counters;

    // core state
    sync_cell enable_sync (
        .clk      (clk),
        .data_in  (enable_async),
        .data_out (enable_synced)
    );

    assign core_stopped = !core_load & !core_running;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            core_load <= 1'b0;
            core_running <= 1'b0;
        end
        else begin
            core_load <= core_stopped & enable_synced & core_idle;
            core_running <= core_load | (core_running & enable_synced);
        end
    end

    // configuration copy
    clock_gate base_gate (
        .clk         (clk),
        .enable      (core_load | !reset_n),
        .test_enable (scan_enable),
        .gated_clk   (base_clock)
    );

    always_ff @(posedge base_clock) begin
        if (!reset_n) begin
            record_base <= '0;
        end
        else begin
            record_base <= record_base_async;
        end
    end

    // event counters
    assign events = {
        event_cancelled,
        event_line_cleared,
        event_invalidate,
        event_error,
        event_merged,
        event_allocated,
        event_hit,
        event_lookup_accepted
    };

    // the counters lag their events by one edge, which a read through the crossing cannot see
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            events_registered <= '0;
        end
        else begin
            events_registered <= events;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : counter
        clock_gate gate (
            .clk         (clk),
            .enable      (events_registered[i] | !reset_n),
            .test_enable (scan_enable),
            .gated_clk   (counter_clock[i])
        );

        logic [31:0] count;
        logic        low_full;

        // The upper half steps on a registered all-ones flag of the lower
        // half: a 32-bit carry chain came within a few ps of the period
        // at the slow corner. low_full equals (count[15:0] == 16'hffff)
        // after every edge, since both halves step on the same gated edge.
        always_ff @(posedge counter_clock[i]) begin
            if (!reset_n) begin
                count <= '0;
                low_full <= 1'b0;
            end
            else begin
                count[15:0] <= count[15:0] + 16'd1;
                count[31:16] <= count[31:16] + {15'd0, low_full};
                low_full <= count[15:0] == 16'hfffe;
            end
        end

        assign counters[i] = count;
    end

    // read request
    sync_cell request_sync (
        .clk      (clk),
        .data_in  (request_toggle_async),
        .data_out (request_synced)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            address_held <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end
        else begin
            address_held <= request_synced;
            acknowledge_toggle <= request_synced & address_held;
        end
    end

    // a core reset clears the acknowledge, and the request, still high, is
    // served again while the bridge may be capturing read_data. read_data is
    // therefore loaded once a request, and data_served takes no reset.
    always_ff @(posedge clk) begin
        data_served <= request_synced & (data_served | data_load);
    end

    assign address_load = request_synced & !address_held;
    assign data_load = address_held & !acknowledge_toggle & !data_served;

    clock_gate address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_enable),
        .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
        address <= request_address_async;
    end

    always_comb begin
        if (address == ADDRESS_STATUS) begin
            selected_value = {30'd0, core_idle, core_running};
        end
        else begin
            selected_value = counters[address[2:0]];
        end
    end

    clock_gate data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_enable),
        .gated_clk   (data_clock)
    );

    // read_data has no reset and keeps its value through a core reset,
    // because the bridge may still be sampling it after the acknowledge fell
    always_ff @(posedge data_clock) begin
        read_data <= selected_value;
    end

endmodule
