module emmet_fcc_tb;

    logic         clk;
    logic         rst_n;
    logic         lookup_valid;
    logic         lookup_ready;
    logic [31:0]  lookup_flow_id;
    logic [15:0]  lookup_handle;
    logic         result_valid;
    logic         result_ready;
    logic         result_hit;
    logic         result_error;
    logic [15:0]  result_handle;
    logic [31:0]  result_flow_id;
    logic [255:0] result_record;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [63:0]  axi_araddr;
    logic [5:0]   axi_arid;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_arlock;
    logic [3:0]   axi_arcache;
    logic [2:0]   axi_arprot;
    logic [3:0]   axi_arqos;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [255:0] axi_rdata;
    logic [5:0]   axi_rid;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         invalidate_valid;
    logic         invalidate_ready;
    logic [31:0]  invalidate_flow_id;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_ack;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic         scan_enable;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    emmet_fcc dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_flow_id     (lookup_flow_id),
        .lookup_handle      (lookup_handle),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_hit         (result_hit),
        .result_error       (result_error),
        .result_handle      (result_handle),
        .result_flow_id     (result_flow_id),
        .result_record      (result_record),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_arid           (axi_arid),
        .axi_arlen          (axi_arlen),
        .axi_arsize         (axi_arsize),
        .axi_arburst        (axi_arburst),
        .axi_arlock         (axi_arlock),
        .axi_arcache        (axi_arcache),
        .axi_arprot         (axi_arprot),
        .axi_arqos          (axi_arqos),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rid            (axi_rid),
        .axi_rresp          (axi_rresp),
        .axi_rlast          (axi_rlast),
        .invalidate_valid   (invalidate_valid),
        .invalidate_ready   (invalidate_ready),
        .invalidate_flow_id (invalidate_flow_id),
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .reg_req            (reg_req),
        .reg_ack            (reg_ack),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    axi_subordinate memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .arid    (axi_arid),
        .arlen   (axi_arlen),
        .arsize  (axi_arsize),
        .arburst (axi_arburst),
        .arlock  (axi_arlock),
        .arcache (axi_arcache),
        .arprot  (axi_arprot),
        .arqos   (axi_arqos),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rid     (axi_rid),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast)
    );

    reference_model model (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_flow_id     (lookup_flow_id),
        .lookup_handle      (lookup_handle),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_hit         (result_hit),
        .result_error       (result_error),
        .result_handle      (result_handle),
        .result_flow_id     (result_flow_id),
        .result_record      (result_record),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_arid           (axi_arid),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rid            (axi_rid),
        .axi_rresp          (axi_rresp),
        .invalidate_valid   (invalidate_valid),
        .invalidate_ready   (invalidate_ready),
        .invalidate_flow_id (invalidate_flow_id),
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .reg_req            (reg_req),
        .reg_ack            (reg_ack),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata)
    );

    protocol_checker protocol (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_flow_id     (lookup_flow_id),
        .lookup_handle      (lookup_handle),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_hit         (result_hit),
        .result_error       (result_error),
        .result_handle      (result_handle),
        .result_flow_id     (result_flow_id),
        .result_record      (result_record),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_arid           (axi_arid),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rid            (axi_rid),
        .axi_rresp          (axi_rresp),
        .invalidate_valid   (invalidate_valid),
        .invalidate_ready   (invalidate_ready),
        .invalidate_flow_id (invalidate_flow_id),
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .reg_req            (reg_req),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

    localparam logic [63:0] BASE_A = 64'h0000_0012_3400_0000;
    localparam logic [63:0] BASE_B = 64'h0000_0a5c_0000_0000;
    localparam logic [7:0]  PARAMS = 8'h00;
    localparam logic [7:0]  CONTROL = 8'h01;
    localparam logic [7:0]  STATUS = 8'h02;
    localparam logic [7:0]  BASE_LO = 8'h04;
    localparam logic [7:0]  BASE_HI = 8'h05;
    localparam logic [7:0]  LOOKUPS = 8'h10;

    typedef struct {
        logic [31:0] flow;
        realtime     not_before;
    } offer_t;

    string        test_name;
    real          period_ns;
    int           half_low_ps;
    int           half_high_ps;
    int           miss_entries;
    int           bench_errors;
    logic [31:0]  random_state;
    logic [7:0]   low_byte_for_set[256];
    realtime      watchdog_ns;

    // lookup source
    offer_t       offers[$];
    bit           source_enable;
    logic [15:0]  next_handle;
    longint       accepted_total;
    realtime      accept_time_last;
    longint       accept_edge_last;

    // result sink
    int           result_ready_percent;
    bit           result_stall;
    logic [31:0]  sink_random;

    // invalidate source
    logic [31:0]  invalidate_queue[$];
    bit           invalidate_timing_check;
    bit           bump_image_on_invalidate;
    longint       invalidate_rise_edge;
    longint       invalidate_edge_last;
    longint       invalidates_total;

    // monitors
    longint       edge_count;
    longint       results_total;
    longint       result_rise_edge;
    longint       result_edge_last;
    longint       capture_edge_last;
    longint       reads_total;
    bit           last_result_hit;
    logic [31:0]  last_result_flow;
    bit           hit_of_flow[logic [31:0]];
    realtime      progress_time;
    int           reg_reset_count;
    bit           release_measure;
    bit           release_ready_seen;
    int           release_edges;
    int           release_to_ready[$];

    // reset sweeps
    bit           base_check;
    logic [63:0]  enabled_base;
    longint       reads_checked;
    bit           load_pending;
    logic [63:0]  load_base;
    int           next_sweep_flow;

    // clocks: the core clock alternates half periods so that its mean period is exact in 1 ps steps
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        half_low_ps = int'(period_ns * 1000.0) / 2;
        half_high_ps = int'(period_ns * 1000.0) - half_low_ps;
        clk = 1'b0;
        forever begin
            #(real'(half_low_ps) / 1000.0);
            clk = 1'b1;
            #(real'(half_high_ps) / 1000.0);
            clk = 1'b0;
        end
    end

    // the register clock rises at 8.3 ns and every 10 ns after. A test sets its phase against clk
    // through reg_clk_wanted, which stretches one low phase (to under 15 ns) so that a rising edge
    // lands at that time; it must be set at least 20 ns ahead.
    realtime      reg_clk_rise;
    realtime      reg_clk_wanted;

    initial begin
        reg_clk = 1'b0;
        reg_clk_rise = 8.3;
        reg_clk_wanted = 0;
        forever begin
            #(reg_clk_rise - $realtime);
            reg_clk = 1'b1;
            #5.0;
            reg_clk = 1'b0;
            reg_clk_rise += 10.0;
            if (reg_clk_wanted >= reg_clk_rise) begin
                reg_clk_rise = reg_clk_wanted - 10.0 * $floor((reg_clk_wanted - reg_clk_rise) / 10.0);
                reg_clk_wanted = 0;
            end
        end
    end

    initial begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        lookup_valid = 1'b0;
        lookup_flow_id = '0;
        lookup_handle = '0;
        result_ready = 1'b0;
        invalidate_valid = 1'b0;
        invalidate_flow_id = '0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        scan_enable = 1'b0;
        scan_in = '0;
        miss_entries = 32;
        bench_errors = 0;
        random_state = 32'h2545f491;
        sink_random = 32'h9e3779b9;
        source_enable = 1'b1;
        next_handle = 16'h0100;
        accepted_total = 0;
        accept_time_last = 0;
        accept_edge_last = 0;
        result_ready_percent = 100;
        result_stall = 1'b0;
        invalidate_timing_check = 1'b0;
        bump_image_on_invalidate = 1'b0;
        invalidate_rise_edge = 0;
        invalidate_edge_last = 0;
        invalidates_total = 0;
        edge_count = 0;
        results_total = 0;
        result_rise_edge = 0;
        result_edge_last = 0;
        capture_edge_last = 0;
        reads_total = 0;
        last_result_hit = 1'b0;
        last_result_flow = '0;
        progress_time = 0;
        reg_reset_count = 0;
        release_measure = 1'b0;
        release_ready_seen = 1'b1;
        release_edges = 0;
        base_check = 1'b0;
        enabled_base = '0;
        reads_checked = 0;
        load_pending = 1'b0;
        load_base = '0;
        next_sweep_flow = 0;
        watchdog_ns = 120000.0;
    end

    task automatic fail(string message);
        bench_errors++;
        if (bench_errors <= 30)
            $display("ERROR %0t testbench: %s", $time, message);
    endtask

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // the set index is linear in the flow ID, so the low byte can steer any flow to a chosen set
    initial begin
        for (int v = 0; v < 256; v++)
            low_byte_for_set[model.flow_set({24'd0, 8'(v)})] = 8'(v);
    end

    function automatic logic [31:0] make_flow(logic [23:0] upper, logic [7:0] set);
        logic [7:0] partial;
        partial = model.flow_set({upper, 8'd0});
        return {upper, low_byte_for_set[partial ^ set]};
    endfunction

    // lookup source
    always @(posedge clk) begin
        bit took;
        took = lookup_valid && lookup_ready && rst_n;
        if (took) begin
            accepted_total++;
            accept_time_last = $realtime;
            accept_edge_last = edge_count + 1;
            void'(offers.pop_front());
        end
        if (took || !lookup_valid) begin
            if (source_enable && offers.size() > 0 && offers[0].not_before <= $realtime) begin
                lookup_valid <= 1'b1;
                lookup_flow_id <= offers[0].flow;
                lookup_handle <= next_handle;
                next_handle <= next_handle + 16'd1;
            end
            else begin
                lookup_valid <= 1'b0;
            end
        end
    end

    // result sink
    always @(posedge clk) begin
        sink_random ^= sink_random << 13;
        sink_random ^= sink_random >> 17;
        sink_random ^= sink_random << 5;
        if (result_stall)
            result_ready <= 1'b0;
        else if (result_ready_percent >= 100)
            result_ready <= 1'b1;
        else
            result_ready <= (sink_random % 100) < result_ready_percent;
    end

    // invalidate source
    always @(posedge clk) begin
        bit took;
        took = invalidate_valid && invalidate_ready && rst_n;
        if (took) begin
            invalidates_total++;
            invalidate_edge_last = edge_count + 1;
            if (bump_image_on_invalidate)
                memory.image_version++;
            if (invalidate_timing_check && (edge_count + 1 - invalidate_rise_edge < 4 || edge_count + 1 - invalidate_rise_edge > 6))
                fail($sformatf("invalidate of flow %h took %0d cycles from invalidate_valid", invalidate_flow_id, edge_count + 1 - invalidate_rise_edge));
            void'(invalidate_queue.pop_front());
        end
        if (took || !invalidate_valid) begin
            if (invalidate_queue.size() > 0) begin
                invalidate_valid <= 1'b1;
                invalidate_flow_id <= invalidate_queue[0];
                invalidate_rise_edge = edge_count + 1;
            end
            else begin
                invalidate_valid <= 1'b0;
            end
        end
    end

    // monitors; edges are counted on the falling edge so that every process at a rising edge sees one number
    always @(negedge clk)
        edge_count++;

    always @(posedge clk) begin
        if (rst_n) begin
            if (result_valid && result_ready) begin
                results_total++;
                result_edge_last = edge_count + 1;
                progress_time = $realtime;
                last_result_hit = result_hit;
                last_result_flow = result_flow_id;
                hit_of_flow[result_flow_id] = result_hit;
            end
            if (axi_rvalid && axi_rready)
                capture_edge_last = edge_count + 1;
            if (axi_arvalid && axi_arready)
                reads_total++;
        end
    end

    logic previous_result_valid = 1'b0;
    always @(posedge clk) begin
        if (result_valid && !previous_result_valid)
            result_rise_edge = edge_count + 1;
        previous_result_valid = result_valid;
    end

    always @(negedge reg_rst_n)
        reg_reset_count++;

    // edges from rst_n rising to the start of the first cycle with lookup_ready high
    always @(posedge clk) begin
        if (!rst_n) begin
            release_edges = 0;
            release_ready_seen = !release_measure;
        end
        else if (release_measure && !release_ready_seen) begin
            release_edges++;
            if (lookup_ready) begin
                release_ready_seen = 1'b1;
                release_to_ready.push_back(release_edges - 1);
            end
        end
    end

    // every read of a sweep is at the enabled RECORD_BASE plus a flow ID times 32
    always @(posedge clk) begin
        logic [63:0] offset;
        if (base_check && rst_n && axi_arvalid && axi_arready) begin
            reads_checked++;
            offset = axi_araddr - enabled_base;
            if (offset[4:0] != 5'd0 || offset[63:37] != '0)
                fail($sformatf("araddr %h is not the enabled RECORD_BASE %h plus a flow ID times 32", axi_araddr, enabled_base));
        end
    end

    // The core copies RECORD_BASE at its load, and a register reset after the load leaves that copy
    // in use. The model copies at the first acceptance, so it is handed the enabled base as soon as
    // lookup_ready shows the load.
    always @(negedge clk) begin
        if (load_pending && lookup_ready) begin
            load_pending = 1'b0;
            if (model.need_load) begin
                model.clear_cache();
                model.core_base = load_base;
                model.need_load = 1'b0;
            end
        end
    end

    // watchdogs
    always @(posedge clk) begin
        if (model.inflight() == 0)
            progress_time = $realtime;
        else if ($realtime - progress_time > 12000.0) begin
            fail($sformatf("no result for 12 us with %0d lookups outstanding", model.inflight()));
            finish_test_now();
        end
        if ($realtime > watchdog_ns) begin
            fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
            finish_test_now();
        end
    end

    function automatic void finish_test_now();
        int total;
        total = bench_errors + model.error_count + protocol.error_count + memory.error_count;
        $display("BENCH FAIL test %s: %0d errors (testbench %0d, model %0d, protocol %0d, subordinate %0d)",
                 test_name, total, bench_errors, model.error_count, protocol.error_count, memory.error_count);
        $finish;
    endfunction

    // register host, four-phase handshake on reg_clk; inputs change 100 ps after the edge
    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done, input bit immediate = 1'b0);
        int waited;
        int resets;
        done = 1'b0;
        read_data = '0;
        if (!immediate) begin
            @(posedge reg_clk);
            while (!reg_rst_n)
                @(posedge reg_clk);
            #0.1;
        end
        resets = reg_reset_count;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        forever begin
            @(posedge reg_clk);
            if (reg_reset_count != resets) begin
                #0.1;
                reg_req = 1'b0;
                return;
            end
            if (reg_ack)
                break;
            waited++;
            if (waited > 600) begin
                fail($sformatf("register access to %h got no reg_ack", address));
                #0.1;
                reg_req = 1'b0;
                return;
            end
        end
        read_data = reg_rdata;
        #0.1;
        reg_req = 1'b0;
        waited = 0;
        forever begin
            @(posedge reg_clk);
            if (!reg_ack || reg_reset_count != resets)
                break;
            waited++;
            if (waited > 20) begin
                fail($sformatf("reg_ack of %h did not fall", address));
                break;
            end
        end
        done = 1'b1;
    endtask

    task automatic reg_write_checked(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit done;
        reg_access(1'b1, address, data, unused, done);
        if (!done)
            fail($sformatf("register write to %h did not complete", address));
    endtask

    task automatic reg_read_checked(logic [7:0] address, output logic [31:0] data);
        bit done;
        reg_access(1'b0, address, 32'd0, data, done);
        if (!done)
            fail($sformatf("register read of %h did not complete", address));
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        reg_read_checked(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    endtask

    // helpers
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic offer(logic [31:0] flow);
        offer_t item;
        item.flow = flow;
        item.not_before = 0;
        offers.push_back(item);
    endtask

    task automatic offer_at(logic [31:0] flow, realtime when);
        offer_t item;
        item.flow = flow;
        item.not_before = when;
        offers.push_back(item);
    endtask

    // drop what has not been presented yet
    task automatic drop_offers();
        while (offers.size() > (lookup_valid ? 1 : 0))
            void'(offers.pop_back());
    endtask

    task automatic invalidate(logic [31:0] flow);
        invalidate_queue.push_back(flow);
    endtask

    function automatic bit bench_idle(bit source_too);
        if (source_too && (offers.size() != 0 || lookup_valid))
            return 1'b0;
        return invalidate_queue.size() == 0 && !invalidate_valid && model.quiescent();
    endfunction

    task automatic wait_quiet(int limit = 40000, bit source_too = 1'b1);
        int waited;
        waited = 0;
        while (!bench_idle(source_too)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("not quiescent after %0d cycles: %0d offers, %0d lookups in flight, %0d reads waiting",
                               limit, offers.size(), model.inflight(), model.entries_waiting()));
                return;
            end
        end
        cycles(8);
    endtask

    task automatic wait_lookup_ready(int limit = 400);
        int waited;
        waited = 0;
        while (!lookup_ready) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail("lookup_ready did not rise");
                return;
            end
        end
    endtask

    task automatic wait_accepted(longint target, int limit = 100000);
        int waited;
        waited = 0;
        while (accepted_total < target) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("only %0d of %0d lookups accepted", accepted_total, target));
                return;
            end
        end
    endtask

    // the core state after the ENABLE handshake: poll STATUS for the wanted RUNNING and IDLE
    task automatic wait_status(logic [1:0] wanted, int limit = 200);
        logic [31:0] value;
        for (int i = 0; i < limit; i++) begin
            reg_read_checked(STATUS, value);
            if (value[1:0] == wanted)
                return;
        end
        fail($sformatf("STATUS stayed %h, expected %h", value, wanted));
    endtask

    task automatic check_counters(string where, bit source_too = 1'b1);
        logic [31:0] value;
        longint expected;
        wait_quiet(40000, source_too);
        for (int address = 8'h10; address <= 8'h17; address++) begin
            reg_read_checked(8'(address), value);
            expected = model.expected_counter(8'(address));
            if (value !== expected[31:0])
                fail($sformatf("%s: counter %h read %0d, expected %0d", where, address, value, expected));
        end
    endtask

    task automatic reset_both();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
        @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
    endtask

    function automatic real clock_period();
        return real'(half_low_ps + half_high_ps) / 1000.0;
    endfunction

    function automatic logic [31:0] sweep_flow();
        next_sweep_flow++;
        return make_flow(24'he00000 + 24'(next_sweep_flow), 8'(next_sweep_flow * 7));
    endfunction

    // reg_rst_n low across the rising edge of reg_clk at clear_edge, and released before the next
    task automatic register_reset_at(realtime clear_edge);
        #(clear_edge - 2.0 - $realtime);
        if (model.config_enable && model.need_load) begin
            load_base = enabled_base;
            load_pending = 1'b1;
        end
        reg_rst_n = 1'b0;
        #10.0;
        reg_rst_n = 1'b1;
    endtask

    task automatic enable_base(logic [63:0] base);
        load_pending = 1'b0;
        reg_write_checked(CONTROL, 32'd0);
        reg_write_checked(BASE_LO, base[31:0]);
        reg_write_checked(BASE_HI, base[63:32]);
        enabled_base = base;
        reg_write_checked(CONTROL, 32'd1);
        wait_lookup_ready();
    endtask

    // time from the next clk edge to the edge after which lookup_ready is high, at most 100 edges
    task automatic time_to_ready(output realtime ready_offset);
        int edges;
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            @(negedge clk);
        end while (!lookup_ready && edges < 100);
        ready_offset = real'(edges - 1) * clock_period();
    endtask

    task automatic enable_core(logic [63:0] base);
        reg_write_checked(BASE_LO, base[31:0]);
        reg_write_checked(BASE_HI, base[63:32]);
        reg_write_checked(CONTROL, 32'd1);
        wait_lookup_ready();
    endtask

    task automatic start_up(logic [63:0] base);
        logic [31:0] value;
        reset_both();
        reg_read_checked(PARAMS, value);
        miss_entries = int'(value[7:0]);
        memory.id_limit = miss_entries;
        expect_register(STATUS, 32'h2, "STATUS before enable");
        enable_core(base);
    endtask

    task automatic disable_core();
        reg_write_checked(CONTROL, 32'd0);
        wait_status(2'b10);
    endtask

    // fill the cache with the given flows over a short round trip
    task automatic warm(logic [31:0] flows[$]);
        int saved;
        saved = memory.latency_cycles;
        memory.latency_cycles = 24;
        foreach (flows[i])
            offer(flows[i]);
        wait_quiet();
        memory.latency_cycles = saved;
    endtask

    function automatic int round_trip_cycles(real nanoseconds);
        // the subordinate answers one edge after the due edge, and the response is taken at the next
        return int'(nanoseconds / period_ns + 0.5) - 1;
    endfunction

    task automatic finish_test();
        int total;
        wait_quiet();
        if (model.inflight() != 0)
            fail($sformatf("%0d lookups never returned a result", model.inflight()));
        if (model.entries_waiting() != 0)
            fail($sformatf("%0d allocated entries never got a read or response", model.entries_waiting()));
        total = bench_errors + model.error_count + protocol.error_count + memory.error_count;
        $display("summary: %0d lookups, %0d results, %0d reads, %0d invalidates, %0d merges, %0d evictions, %0d hits of a line on its clear edge, %0.1f ns",
                 accepted_total, results_total, reads_total, invalidates_total, model.count_merges, model.evictions, model.old_line_hits, $realtime);
        if (total == 0)
            $display("BENCH PASS");
        else
            finish_test_now();
        $finish;
    endtask

    // sustained hits: warm a set of flows, then one lookup every two cycles
    task automatic test_workload();
        logic [31:0] flows[$];
        longint start;
        realtime first_time;
        realtime last_time;
        longint accept_edge;
        int latency;

        start_up(BASE_A);
        for (int s = 0; s < 256; s++) begin
            flows.push_back(make_flow(24'h010000 + 24'(s), 8'(s)));
            flows.push_back(make_flow(24'h020000 + 24'(s), 8'(s)));
        end
        warm(flows);

        // hit latency with an empty reorder buffer: acceptance edge (input register)
        // to the edge that loads the result register, seen as result_valid rising after it
        offer(flows[77]);
        wait_accepted(accepted_total + 1);
        accept_edge = accept_edge_last;
        while (result_rise_edge <= accept_edge)
            @(posedge clk);
        latency = int'(result_rise_edge - 1 - accept_edge);
        $display("FIGURE hit_latency_cycles %0d", latency);
        if (latency > 8)
            fail($sformatf("hit latency %0d cycles", latency));
        wait_quiet();

        start = accepted_total;
        for (int i = 0; i < 2600; i++)
            offer(flows[random_below(flows.size())]);
        wait_accepted(start + 100);
        first_time = accept_time_last;
        wait_accepted(start + 2500);
        last_time = accept_time_last;
        $display("FIGURE lookup_mps %0.3f", 2400.0 * 1000.0 / (last_time - first_time));
        if (model.count_misses != 512)
            fail($sformatf("%0d misses in the workload, expected only the 512 warm-up misses", model.count_misses));
        check_counters("workload");
    endtask

    // new-flow misses over an 800 ns round trip
    task automatic test_miss_rate();
        longint count_start;
        realtime time_start;
        int next_flow;

        start_up(BASE_A);
        memory.latency_cycles = round_trip_cycles(800.0);
        next_flow = 0;
        for (int i = 0; i < 64; i++) begin
            offer(make_flow(24'h100000 + 24'(next_flow), 8'(random_below(256))));
            next_flow++;
        end
        while ($realtime < 2500.0) begin
            @(posedge clk);
            if (offers.size() < 32) begin
                offer(make_flow(24'h100000 + 24'(next_flow), 8'(random_below(256))));
                next_flow++;
            end
        end
        count_start = accepted_total;
        time_start = $realtime;
        while ($realtime < time_start + 5000.0) begin
            @(posedge clk);
            if (offers.size() < 32) begin
                offer(make_flow(24'h100000 + 24'(next_flow), 8'(random_below(256))));
                next_flow++;
            end
        end
        $display("FIGURE miss_mps %0.2f", real'(accepted_total - count_start) * 1000.0 / ($realtime - time_start));
        $display("FIGURE reads_outstanding_max %0d", memory.outstanding_max);
        if (memory.outstanding_max > miss_entries)
            fail($sformatf("%0d reads outstanding with %0d miss table entries", memory.outstanding_max, miss_entries));
        drop_offers();
        check_counters("miss rate");
    endtask

    // 298 Mpps offered, one in about ten a new flow (30 M/s), 800 ns round trip
    task automatic test_mixed();
        logic [31:0] flows[$];
        realtime start_time;
        longint count_start;
        int next_flow;
        int packets;
        int waiting;

        start_up(BASE_A);
        for (int s = 0; s < 256; s++)
            flows.push_back(make_flow(24'h030000 + 24'(s), 8'(s)));
        warm(flows);
        memory.latency_cycles = round_trip_cycles(800.0);

        start_time = $realtime + 10.0;
        packets = 2700;
        next_flow = 0;
        for (int i = 0; i < packets; i++) begin
            if ((i + 1) * 30 / 298 != i * 30 / 298) begin
                offer_at(make_flow(24'h200000 + 24'(next_flow), 8'(random_below(256))), start_time + real'(i) * 1000.0 / 298.0);
                next_flow++;
            end
            else begin
                offer_at(flows[random_below(flows.size())], start_time + real'(i) * 1000.0 / 298.0);
            end
        end
        while ($realtime < start_time + 2000.0)
            @(posedge clk);
        count_start = accepted_total;
        while ($realtime < start_time + 8000.0)
            @(posedge clk);
        $display("FIGURE mixed_mps %0.2f", real'(accepted_total - count_start) * 1000.0 / 6000.0);
        waiting = 0;
        foreach (offers[i])
            if (offers[i].not_before <= $realtime)
                waiting++;
        $display("note: %0d packets waiting at the end of the window, at most %0d lookups in flight", waiting, model.inflight_max);
        check_counters("mixed");
    endtask

    // same-flow merges, the install race, an error then lookups of its flow, and a miss at the head under hits
    task automatic test_merge();
        logic [31:0] flows[$];
        logic [31:0] flow;
        logic [31:0] other;
        longint reads_before;
        longint capture;
        longint head_edge;
        longint results_before;
        longint edge_before;

        start_up(BASE_A);
        memory.latency_cycles = 60;

        // merges two and four cycles behind: F F G F gives two reads
        flow = make_flow(24'h400001, 8'h21);
        other = make_flow(24'h400002, 8'h22);
        memory.hold = 1'b1;
        reads_before = reads_total;
        offer(flow);
        offer(flow);
        offer(other);
        offer(flow);
        cycles(80);
        if (reads_total - reads_before != 2)
            fail($sformatf("F F G F issued %0d reads, expected 2", reads_total - reads_before));
        memory.hold = 1'b0;
        wait_quiet();
        if (model.count_merges != 2)
            fail($sformatf("F F G F merged %0d lookups, expected 2", model.count_merges));

        // a stream of one flow across the install; the release time is swept so
        // that some lookup reads the tags on the edge before the install
        for (int delay = 0; delay < 6; delay++) begin
            flow = make_flow(24'h410000 + 24'(delay), 8'(8'h30 + delay));
            memory.hold = 1'b1;
            offer(flow);
            cycles(70);
            for (int i = 0; i < 40; i++)
                offer(flow);
            cycles(10 + delay);
            memory.hold = 1'b0;
            wait_quiet();
        end
        $display("note: %0d lookups read the tags one edge before the install of their flow, %0d hit within %0d edges of the fill",
                 model.merges_before_install, model.hits_after_install, 8);
        if (model.merges_before_install == 0)
            fail("no lookup read the cache on the edge before an install");

        // an error response, then lookups of the same flow allocate again
        for (int delay = 0; delay < 4; delay++) begin
            flow = make_flow(24'h420000 + 24'(delay), 8'(8'h40 + delay));
            memory.force_error[BASE_A + {27'd0, flow, 5'd0}] = 1;
            memory.hold = 1'b1;
            reads_before = reads_total;
            offer(flow);
            offer(flow);
            cycles(70);
            for (int i = 0; i < 30; i++)
                offer(flow);
            cycles(6 + delay);
            memory.hold = 1'b0;
            wait_quiet();
            if (reads_total - reads_before != 2)
                fail($sformatf("error case %0d: %0d reads, expected 2 (the failed one and one more)", delay, reads_total - reads_before));
            offer(flow);
            wait_quiet();
        end
        if (model.reallocations_after_close == 0)
            fail("no lookup allocated again right after an error response");

        // a miss at the head of the reorder buffer under full-rate hits
        for (int s = 0; s < 64; s++)
            flows.push_back(make_flow(24'h430000 + 24'(s), 8'(s * 4)));
        warm(flows);
        flow = make_flow(24'h440000, 8'h03);
        memory.hold = 1'b1;
        offer(flow);
        for (int i = 0; i < 900; i++)
            offer(flows[random_below(flows.size())]);
        cycles(700);
        if (model.inflight() != 256)
            fail($sformatf("%0d lookups in flight behind a miss, expected a full reorder buffer of 256", model.inflight()));
        results_before = results_total;
        capture = capture_edge_last;
        memory.hold = 1'b0;
        while (capture_edge_last == capture)
            @(posedge clk);
        while (results_total == results_before)
            @(posedge clk);
        capture = capture_edge_last;
        head_edge = result_edge_last;
        $display("FIGURE walk_drain_cycles %0d", head_edge - capture);
        if (head_edge - capture > 40)
            fail($sformatf("the miss at the head took %0d cycles from its response to its result", head_edge - capture));
        results_before = results_total;
        edge_before = edge_count;
        cycles(400);
        if (results_total - results_before < 190)
            fail($sformatf("only %0d results in 400 cycles after the head miss drained", results_total - results_before));
        check_counters("merge");
    endtask

    // invalidates racing lookups, fills and walks
    task automatic test_invalidate();
        logic [31:0] flow;
        logic [31:0] flows[$];
        longint cancels_before;
        longint capture;

        start_up(BASE_A);
        memory.latency_cycles = 60;
        invalidate_timing_check = 1'b1;
        bump_image_on_invalidate = 1'b1;

        // resident flow, a stream of its lookups, invalidate in the middle
        for (int delay = 0; delay < 4; delay++) begin
            flow = make_flow(24'h500000 + 24'(delay), 8'(8'h50 + delay));
            flows.delete();
            flows.push_back(flow);
            warm(flows);
            for (int i = 0; i < 40; i++)
                offer(flow);
            cycles(20 + delay);
            invalidate(flow);
            wait_quiet();
        end

        // invalidate while the fetch is in flight: not installed, the next lookup fetches again
        flow = make_flow(24'h510000, 8'h60);
        cancels_before = model.count_cancels;
        memory.hold = 1'b1;
        offer(flow);
        offer(flow);
        cycles(40);
        invalidate(flow);
        cycles(20);
        memory.hold = 1'b0;
        wait_quiet();
        if (model.count_cancels != cancels_before + 1)
            fail("invalidate of a flow with its fetch in flight did not cancel");
        offer(flow);
        offer(flow);
        wait_quiet();

        // release of the response swept across the invalidate, with lookups streaming
        for (int delay = 0; delay < 12; delay++) begin
            flow = make_flow(24'h520000 + 24'(delay), 8'(8'h70 + delay));
            memory.hold = 1'b1;
            offer(flow);
            cycles(40);
            for (int i = 0; i < 24; i++)
                offer(flow);
            cycles(2);
            invalidate(flow);
            cycles(delay);
            memory.hold = 1'b0;
            wait_quiet();
            offer(flow);
            wait_quiet();
        end

        // invalidate during the walk: the entry is closed, the installed line is cleared
        for (int delay = 0; delay < 4; delay++) begin
            flow = make_flow(24'h530000 + 24'(delay), 8'(8'h90 + delay));
            memory.hold = 1'b1;
            offer(flow);
            for (int i = 0; i < 60; i++)
                offer(flow);
            cycles(150);
            cancels_before = model.count_cancels;
            result_ready_percent = 30;
            capture = capture_edge_last;
            memory.hold = 1'b0;
            while (capture_edge_last == capture)
                @(posedge clk);
            cycles(4 + 2 * delay);
            invalidate(flow);
            wait_quiet();
            if (model.count_cancels != cancels_before)
                fail("invalidate during the walk cancelled the closed entry");
            result_ready_percent = 100;
            offer(flow);
            wait_quiet();
        end

        // two invalidates of one flow, and one of a flow that is nowhere
        flow = make_flow(24'h540000, 8'ha0);
        flows.delete();
        flows.push_back(flow);
        warm(flows);
        invalidate(flow);
        invalidate(flow);
        invalidate(make_flow(24'h540001, 8'ha0));
        wait_quiet();
        offer(flow);
        wait_quiet();

        // random: a small pool in few sets, invalidates, jitter, errors and back-pressure
        flows.delete();
        for (int i = 0; i < 48; i++)
            flows.push_back(make_flow(24'h550000 + 24'(i), 8'(8'hb0 + i % 6)));
        memory.latency_cycles = 30;
        memory.jitter_cycles = 120;
        memory.error_percent = 5;
        memory.arready_percent = 70;
        result_ready_percent = 80;
        for (int i = 0; i < 1500; i++) begin
            offer(flows[random_below(flows.size())]);
            if (random_below(12) == 0)
                invalidate(flows[random_below(flows.size())]);
            if (random_below(4) == 0)
                cycles(random_below(6));
        end
        wait_quiet();
        memory.jitter_cycles = 0;
        memory.error_percent = 0;
        memory.arready_percent = 100;
        result_ready_percent = 100;
        $display("note: %0d lookups sampled a line on the edge of its clear", model.old_line_hits);
        if (model.old_line_hits == 0)
            fail("no lookup sampled the valid bits on the edge of an invalidate's clear");
        check_counters("invalidate");
    endtask

    // out-of-order and error responses, back-pressure, full reorder buffer and miss table, slot reuse
    task automatic test_ordering();
        logic [31:0] flows[$];
        logic [31:0] warm_flows[$];
        int next_flow;

        start_up(BASE_A);

        // random order and errors over a pool that overfills some sets
        for (int i = 0; i < 400; i++)
            flows.push_back(make_flow(24'h600000 + 24'(i), 8'(random_below(40))));
        memory.latency_cycles = 20;
        memory.jitter_cycles = 300;
        memory.error_percent = 10;
        memory.arready_percent = 50;
        result_ready_percent = 60;
        for (int i = 0; i < 2000; i++)
            offer(flows[random_below(flows.size())]);
        wait_quiet();
        memory.reverse_order = 1'b1;
        memory.jitter_cycles = 40;
        for (int i = 0; i < 600; i++)
            offer(flows[random_below(flows.size())]);
        wait_quiet();
        memory.reverse_order = 1'b0;
        memory.jitter_cycles = 0;
        memory.error_percent = 0;
        memory.arready_percent = 100;
        result_ready_percent = 100;

        // miss table full: every entry allocated, acceptance stops
        memory.hold = 1'b1;
        memory.latency_cycles = 10;
        next_flow = 0;
        for (int i = 0; i < 80; i++)
            offer(make_flow(24'h610000 + 24'(i), 8'(i)));
        cycles(400);
        if (memory.outstanding() != miss_entries)
            fail($sformatf("%0d reads outstanding with the miss table full, expected %0d", memory.outstanding(), miss_entries));
        $display("note: %0d lookups in flight with the miss table full", model.inflight());
        memory.hold = 1'b0;
        wait_quiet();

        // reorder buffer full with result_ready low: 256 slots and two in the result stage
        for (int s = 0; s < 128; s++)
            warm_flows.push_back(make_flow(24'h620000 + 24'(s), 8'(s * 2)));
        warm(warm_flows);
        result_stall = 1'b1;
        for (int i = 0; i < 400; i++)
            offer(warm_flows[random_below(warm_flows.size())]);
        cycles(700);
        if (model.inflight() != 258)
            fail($sformatf("%0d lookups in flight with result_ready low, expected 256 slots and 2 results", model.inflight()));
        result_stall = 1'b0;
        wait_quiet();
        $display("note: %0d lookups in total, every reorder buffer slot reused %0d times", accepted_total, accepted_total / 256);
        check_counters("ordering");
    endtask

    // core reset alone, in mid-traffic and with a counter read across it
    task automatic test_core_reset();
        logic [31:0] flows[$];
        logic [31:0] value;
        logic [31:0] first_flow;
        bit done;
        int next_flow;

        start_up(BASE_A);
        for (int s = 0; s < 64; s++)
            flows.push_back(make_flow(24'h700000 + 24'(s), 8'(s)));
        warm(flows);
        memory.latency_cycles = 150;

        // mid-traffic, with a read address waiting on axi_arready and a lookup offered
        next_flow = 0;
        for (int i = 0; i < 300; i++) begin
            if (i % 3 == 0) begin
                offer(make_flow(24'h710000 + 24'(next_flow), 8'(random_below(256))));
                next_flow++;
            end
            else begin
                offer(flows[random_below(flows.size())]);
            end
        end
        invalidate(flows[5]);
        cycles(300);
        release_measure = 1'b1;
        memory.arready_percent = 0;
        while (!(axi_arvalid && lookup_valid))
            @(posedge clk);
        invalidate(flows[6]);
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        drop_offers();
        first_flow = make_flow(24'h720000, 8'h11);
        cycles(12);
        offer(first_flow);
        offer(flows[7]);
        offer(first_flow);
        memory.arready_percent = 100;

        // the lookup is offered from the first cycle after the reset ends
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        wait_quiet();
        expect_register(CONTROL, 32'd1, "CONTROL after a core reset");
        expect_register(BASE_LO, BASE_A[31:0], "RECORD_BASE_LO after a core reset");
        expect_register(BASE_HI, BASE_A[63:32], "RECORD_BASE_HI after a core reset");
        check_counters("after core reset");
        for (int i = 0; i < 100; i++)
            offer(flows[random_below(flows.size())]);
        wait_quiet();

        // a counter read across a core reset completes after it, with the value after reset
        fork
            begin
                reg_access(1'b0, LOOKUPS, 32'd0, value, done);
            end
            begin
                @(posedge reg_clk);
                #0.7;
                rst_n = 1'b0;
                cycles(60);
                #0.3;
                rst_n = 1'b1;
            end
        join
        if (!done)
            fail("LOOKUPS read across a core reset did not complete");
        else if (value != 32'd0)
            fail($sformatf("LOOKUPS read across a core reset gave %0d, expected 0", value));
        wait_lookup_ready();

        // reset with nothing in flight, then a lookup in its first cycle
        cycles(20);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        offer(first_flow);
        cycles(5);
        @(posedge clk);
        #0.4;
        rst_n = 1'b1;
        wait_quiet();
        for (int i = 0; i < 40; i++)
            offer(flows[random_below(flows.size())]);
        check_counters("core reset");

        // the internal reset releases after two edges, then stopped, load and running take one
        // edge each. The slot counter starts at the release, so lookup edges are the odd edges
        // after rst_n rises, and lookup_ready is first high in the cycle after edge 6.
        if (release_to_ready.size() != 3)
            fail($sformatf("lookup_ready rose after %0d of 3 core resets", release_to_ready.size()));
        foreach (release_to_ready[i]) begin
            if (release_to_ready[i] != release_to_ready[0])
                fail($sformatf("lookup_ready rose %0d edges after rst_n in one reset and %0d in another",
                               release_to_ready[i], release_to_ready[0]));
            if (release_to_ready[i] != 6)
                fail($sformatf("lookup_ready rose %0d edges after rst_n, not 6", release_to_ready[i]));
        end
        if (release_to_ready.size() > 0)
            $display("FIGURE reset_to_ready_cycles %0d", release_to_ready[0]);
        reads_across_short_resets();
    endtask

    // An enable that waits for idle: a miss is held in memory while CONTROL is written 0 and then 1,
    // and its response is released 40 cycles ahead. With reset set, reg_rst_n clears the registers
    // at the reg_clk edge at offset from the release edge.
    task automatic idle_load_trial(logic [63:0] base, bit reset, realtime offset, output realtime ready_offset);
        realtime release_edge;
        longint reads_before;

        enable_base(base);
        wait_quiet();
        memory.hold = 1'b1;
        reads_before = reads_total;
        offer(sweep_flow());
        for (int i = 0; i < 200 && reads_total == reads_before; i++)
            @(posedge clk);
        reg_write_checked(CONTROL, 32'd0);
        reg_write_checked(CONTROL, 32'd1);
        for (int i = 0; i < 4; i++)
            offer(sweep_flow());

        @(posedge clk);
        release_edge = $realtime + 40.0 * clock_period();
        if (reset)
            reg_clk_wanted = release_edge + offset;
        fork
            begin
                cycles(39);
                @(negedge clk);
                memory.hold = 1'b0;
                time_to_ready(ready_offset);
            end
            begin
                if (reset)
                    register_reset_at(release_edge + offset);
            end
        join
        wait_quiet(4000, 1'b0);
    endtask

    // The core leaves a reset alone with ENABLE at 1, rst_n rising 0.3 ns after the edge 40 cycles
    // ahead. With reset set, reg_rst_n clears the registers at the reg_clk edge at offset from that edge.
    task automatic core_release_trial(logic [63:0] base, bit reset, realtime offset, output realtime ready_offset);
        realtime release_edge;

        enable_base(base);
        for (int i = 0; i < 4; i++)
            offer(sweep_flow());
        wait_quiet(4000, 1'b0);
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        for (int i = 0; i < 4; i++)
            offer(sweep_flow());

        @(posedge clk);
        release_edge = $realtime + 40.0 * clock_period();
        if (reset)
            reg_clk_wanted = release_edge + offset;
        fork
            begin
                cycles(40);
                #0.3;
                rst_n = 1'b1;
                time_to_ready(ready_offset);
                ready_offset += clock_period();
            end
            begin
                if (reset)
                    register_reset_at(release_edge + offset);
            end
        join
        wait_quiet(4000, 1'b0);
    endtask

    function automatic int error_total();
        return bench_errors + model.error_count + protocol.error_count + memory.error_count;
    endfunction

    // A register reset as the core loads RECORD_BASE, after a re-enable that waited for idle and
    // after a core reset. A first trial without the reset times lookup_ready, and the clearing edge
    // of reg_clk then steps by 152 ps from six cycles before it to half a cycle after it, which
    // covers the load. Every read must use the base that was enabled, never 0 or a mix of two.
    task automatic register_reset_at_load();
        localparam logic [63:0] BASE_C = 64'h0000_0bbc_def0_0000;
        localparam logic [63:0] BASE_D = 64'h0000_04a3_1230_0000;
        localparam int STEPS = 40;
        realtime ready_offset;
        realtime offset;
        realtime unused;
        longint checked_before;
        int errors_before;

        memory.latency_cycles = 20;
        memory.arready_percent = 100;
        source_enable = 1'b1;
        base_check = 1'b1;
        checked_before = reads_checked;

        // a failed step leaves the model out of step with the core, so the run ends there
        for (int trial = 0; trial < 2; trial++) begin
            string after;
            if (trial == 0) begin
                after = "an enable that waited for idle";
                idle_load_trial(BASE_C, 1'b0, 0.0, ready_offset);
            end
            else begin
                after = "a core reset";
                core_release_trial(BASE_C, 1'b0, 0.0, ready_offset);
            end
            for (int step = 0; step < STEPS; step++) begin
                errors_before = error_total();
                offset = ready_offset - 6.0 * clock_period() + 0.152 * step;
                if (trial == 0)
                    idle_load_trial(step % 2 == 0 ? BASE_D : BASE_C, 1'b1, offset, unused);
                else
                    core_release_trial(step % 2 == 0 ? BASE_D : BASE_C, 1'b1, offset, unused);
                if (error_total() != errors_before) begin
                    fail($sformatf("register reset edge %0.3f ns from the rise of lookup_ready after %s", offset - ready_offset, after));
                    finish_test_now();
                end
            end
        end

        base_check = 1'b0;
        $display("note: %0d reads checked against the enabled RECORD_BASE in the register reset sweeps", reads_checked - checked_before);
        if (reads_checked - checked_before < 100)
            fail($sformatf("only %0d reads in the register reset sweeps", reads_checked - checked_before));
        enable_base(BASE_B);
    endtask

    // A read of a counter or STATUS raised at a reg_clk edge placed phase after a clk edge. The core's
    // acknowledge reaches the bridge's first synchronizer stage three reg_clk edges later, and 1 ns after
    // that edge rst_n falls for 15.5 ns with reg_req still high. The read returns a value from before
    // the reset or one from after it.
    task automatic read_across_short_reset(logic [7:0] address, realtime phase, logic [31:0] allowed[$]);
        realtime rise;
        logic [31:0] value;
        bit done;

        @(posedge clk);
        rise = $realtime + 30.0 * clock_period() + phase;
        reg_clk_wanted = rise;
        #(rise - 1.0 - $realtime);
        fork
            reg_access(1'b0, address, 32'd0, value, done);
            begin
                repeat (4)
                    @(posedge reg_clk);
                #1.0;
                rst_n = 1'b0;
                #15.5;
                rst_n = 1'b1;
            end
        join
        if (!done)
            fail($sformatf("read of %h across a short core reset did not complete", address));
        else if (!(value inside {allowed}))
            fail($sformatf("read of %h across a short core reset at phase %0.3f ns gave %h, expected one of %p", address, phase, value, allowed));
        wait_lookup_ready();
    endtask

    task automatic reads_across_short_resets();
        logic [31:0] count;
        memory.latency_cycles = 20;
        release_measure = 1'b0;
        for (int step = 0; step < 10; step++) begin
            for (int i = 0; i < 3; i++)
                offer(sweep_flow());
            wait_quiet();
            count = 32'(model.expected_counter(LOOKUPS));
            read_across_short_reset(LOOKUPS, 0.05 + 0.1 * step, '{count, 32'd0});
            if (step % 2 == 0) begin
                for (int i = 0; i < 3; i++)
                    offer(sweep_flow());
                wait_quiet();
                read_across_short_reset(STATUS, 0.05 + 0.1 * step, '{32'h3, 32'h2});
            end
        end
        check_counters("after the short core resets");
    endtask

    // register reset alone, in mid-traffic and during register accesses
    task automatic test_reg_reset();
        logic [31:0] flows[$];
        logic [31:0] value;
        bit done;
        int next_flow;
        realtime reset_time;

        start_up(BASE_A);
        for (int s = 0; s < 64; s++)
            flows.push_back(make_flow(24'h800000 + 24'(s), 8'(s)));
        warm(flows);
        memory.latency_cycles = 200;
        next_flow = 0;
        for (int i = 0; i < 600; i++) begin
            if (i % 4 == 0) begin
                offer(make_flow(24'h810000 + 24'(next_flow), 8'(random_below(256))));
                next_flow++;
            end
            else begin
                offer(flows[random_below(flows.size())]);
            end
        end
        cycles(400);
        memory.arready_percent = 0;

        // reset during a STATUS read, before reg_ack
        fork
            begin
                reg_access(1'b0, STATUS, 32'd0, value, done);
                if (done)
                    fail("STATUS read across reg_rst_n completed");
            end
            begin
                @(posedge reg_clk);
                @(posedge reg_clk);
                #2.0;
                reg_rst_n = 1'b0;
                reset_time = $realtime;
            end
        join
        repeat (3) @(posedge reg_clk);
        memory.arready_percent = 100;

        // an access in the first cycle after the reset ends
        #1.0;
        reg_rst_n = 1'b1;
        reg_access(1'b0, CONTROL, 32'd0, value, done, 1'b1);
        if (!done || value != 32'd0)
            fail($sformatf("CONTROL read in the first cycle after reg_rst_n: done %b value %h", done, value));
        expect_register(BASE_LO, 32'd0, "RECORD_BASE_LO after reg_rst_n");
        expect_register(BASE_HI, 32'd0, "RECORD_BASE_HI after reg_rst_n");

        // accepted lookups complete with the old base; the rest are never accepted
        cycles(400);
        drop_offers();
        if (accept_time_last > reset_time + 60.0)
            fail($sformatf("lookup accepted %0.1f ns after reg_rst_n cleared ENABLE", accept_time_last - reset_time));
        source_enable = 1'b0;
        wait_status(2'b10);
        check_counters("after reg_rst_n", 1'b0);

        // reset while reg_ack is high
        fork
            begin
                reg_access(1'b0, PARAMS, 32'd0, value, done);
            end
            begin
                while (!reg_ack)
                    @(posedge reg_clk);
                #1.5;
                reg_rst_n = 1'b0;
            end
        join
        repeat (2) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
        reg_access(1'b1, BASE_LO, BASE_B[31:0], value, done, 1'b1);
        if (!done)
            fail("RECORD_BASE_LO write in the first cycle after reg_rst_n did not complete");
        expect_register(BASE_LO, BASE_B[31:0], "RECORD_BASE_LO written after reg_rst_n");

        // enable with a new base: the cache starts empty and reads use the new base
        reg_write_checked(BASE_HI, BASE_B[63:32]);
        reg_write_checked(CONTROL, 32'd1);
        source_enable = 1'b1;
        wait_lookup_ready();
        for (int i = 0; i < 200; i++)
            offer(flows[random_below(flows.size())]);
        wait_quiet();
        if (model.core_base != BASE_B)
            fail("the core did not take the new RECORD_BASE at enable");
        check_counters("reg reset");
        register_reset_at_load();
        check_counters("after the register reset sweeps");
    endtask

    // registers, counters and RECORD_BASE changes
    task automatic test_registers();
        logic [31:0] flows[$];
        logic [31:0] value;
        logic [31:0] flow;

        reset_both();
        reg_read_checked(PARAMS, value);
        miss_entries = int'(value[7:0]);
        memory.id_limit = miss_entries;
        reg_write_checked(PARAMS, 32'hffff_ffff);
        reg_read_checked(PARAMS, value);
        expect_register(CONTROL, 32'd0, "CONTROL after reset");
        expect_register(STATUS, 32'h2, "STATUS after reset");
        expect_register(BASE_LO, 32'd0, "RECORD_BASE_LO after reset");
        expect_register(BASE_HI, 32'd0, "RECORD_BASE_HI after reset");
        for (int address = 8'h10; address <= 8'h17; address++)
            expect_register(8'(address), 32'd0, "counter after reset");
        reg_write_checked(8'h03, 32'h1234_5678);
        reg_write_checked(8'hff, 32'h1234_5678);
        reg_read_checked(8'h03, value);
        reg_read_checked(8'h06, value);
        reg_read_checked(8'h18, value);
        reg_read_checked(8'hff, value);
        reg_write_checked(BASE_LO, 32'hffff_ffff);
        reg_read_checked(BASE_LO, value);
        reg_write_checked(BASE_HI, 32'hffff_ffff);
        reg_read_checked(BASE_HI, value);
        reg_write_checked(BASE_LO, BASE_A[31:0]);
        reg_write_checked(BASE_HI, BASE_A[63:32]);
        reg_write_checked(CONTROL, 32'hffff_fffe);
        expect_register(CONTROL, 32'd0, "CONTROL with ENABLE clear");
        reg_write_checked(CONTROL, 32'hffff_ffff);
        expect_register(CONTROL, 32'd1, "CONTROL with ENABLE set");
        wait_status(2'b11);

        // RECORD_BASE writes are ignored while enabled
        reg_write_checked(BASE_LO, BASE_B[31:0]);
        reg_write_checked(BASE_HI, BASE_B[63:32]);
        expect_register(BASE_LO, BASE_A[31:0], "RECORD_BASE_LO written while enabled");

        // traffic that moves every counter
        memory.latency_cycles = 60;
        for (int s = 0; s < 32; s++)
            flows.push_back(make_flow(24'h900000 + 24'(s), 8'(s)));
        warm(flows);
        flow = make_flow(24'h910000, 8'h40);
        memory.force_error[BASE_A + {27'd0, flow, 5'd0}] = 1;
        offer(flow);
        offer(flow);
        wait_quiet();
        invalidate(flows[1]);
        invalidate(flows[1]);
        flow = make_flow(24'h910001, 8'h41);
        memory.hold = 1'b1;
        offer(flow);
        offer(flow);
        cycles(40);
        expect_register(STATUS, 32'h1, "STATUS with a fetch outstanding");
        invalidate(flow);
        cycles(20);
        memory.hold = 1'b0;
        for (int i = 0; i < 200; i++)
            offer(flows[random_below(flows.size())]);
        check_counters("counters");
        for (int address = 8'h10; address <= 8'h17; address++)
            reg_write_checked(8'(address), 32'h5555_5555);
        check_counters("counters after writes");
        expect_register(STATUS, 32'h3, "STATUS running and idle");

        // disable with fetches pending and reads held back, then change the base
        memory.hold = 1'b1;
        memory.arready_percent = 0;
        for (int i = 0; i < 8; i++)
            offer(make_flow(24'h920000 + 24'(i), 8'(8'h50 + i)));
        cycles(40);
        reg_write_checked(CONTROL, 32'd0);
        reg_write_checked(BASE_LO, BASE_B[31:0]);
        reg_write_checked(BASE_HI, BASE_B[63:32]);
        expect_register(BASE_LO, BASE_B[31:0], "RECORD_BASE_LO written while disabled");
        expect_register(STATUS, 32'h0, "STATUS stopped with fetches pending");
        memory.arready_percent = 100;
        cycles(40);
        memory.hold = 1'b0;
        wait_quiet();
        wait_status(2'b10);

        // re-enable: the cache is cleared and the next reads use the new base
        reg_write_checked(CONTROL, 32'd1);
        wait_lookup_ready();
        for (int i = 0; i < 32; i++)
            offer(flows[i]);
        wait_quiet();
        if (model.count_misses < 32 + 32)
            fail("lookups after re-enable did not miss");
        check_counters("registers");
    endtask

    // one lookup of each flow given, all at once; each hit flag and the number of reads are checked
    task automatic lookup_phase(logic [31:0] flows[$], bit hits[$], string what);
        longint reads_before;
        int misses;
        int wrong;
        reads_before = reads_total;
        misses = 0;
        foreach (flows[i]) begin
            hit_of_flow.delete(flows[i]);
            offer(flows[i]);
            if (!hits[i])
                misses++;
        end
        wait_quiet();
        wrong = 0;
        foreach (flows[i]) begin
            if (!hit_of_flow.exists(flows[i]) || hit_of_flow[flows[i]] != hits[i]) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("%s: flow %h of set %h, result_hit %b, expected %b", what, flows[i], model.flow_set(flows[i]),
                                   hit_of_flow.exists(flows[i]) ? hit_of_flow[flows[i]] : 1'bx, hits[i]));
            end
        end
        if (wrong > 4)
            fail($sformatf("%s: %0d of %0d lookups wrong", what, wrong, flows.size()));
        if (reads_total - reads_before != misses)
            fail($sformatf("%s: %0d reads, expected %0d", what, reads_total - reads_before, misses));
    endtask

    // flows of the line state run: four per set for ways 0 to 3, then the new ones
    function automatic logic [31:0] set_flow(int set, int index);
        return make_flow(24'hc00000 + 24'(set * 16 + index), 8'(set));
    endfunction

    task automatic reload_cache();
        disable_core();
        reg_write_checked(CONTROL, 32'd1);
        wait_lookup_ready();
    endtask

    task automatic wait_resident(logic [31:0] flow, int limit = 400);
        int waited;
        waited = 0;
        while (!model.flow_resident(flow)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("flow %h was not installed", flow));
                return;
            end
        end
    endtask

    // one set at a time, so that it stays the fill's set: a miss, two hits once its line is
    // installed, a pause, then two misses whose victims the hits decide
    task automatic touch_fill_set(int set, int first, int touches[2], int pause);
        offer(set_flow(set, first));
        wait_resident(set_flow(set, first));
        foreach (touches[i])
            offer(set_flow(set, touches[i]));
        wait_accepted(accepted_total + offers.size());
        cycles(pause);
        offer(set_flow(set, first + 1));
        offer(set_flow(set, first + 2));
        while (!bench_idle(1'b1))
            @(posedge clk);
    endtask

    // ways 0 to 3 of every set, one way at a time, each a miss
    task automatic fill_every_set(string what);
        logic [31:0] flows[$];
        bit hits[$];
        for (int w = 0; w < 4; w++) begin
            flows.delete();
            hits.delete();
            for (int s = 0; s < 256; s++) begin
                flows.push_back(set_flow(s, w));
                hits.push_back(1'b0);
            end
            lookup_phase(flows, hits, $sformatf("%s, way %0d", what, w));
        end
    endtask

    // Each set hits way a and then way a ^ 2, so its pseudo-LRU names the sibling of way a. Sets
    // next to each other in lookup order take different ways, so an update that reaches another
    // set changes that set's victim.
    task automatic hits_stay_in_their_set();
        logic [31:0] flows[$];
        bit hits[$];
        int first[256];

        for (int round = 0; round < 4; round++) begin
            reload_cache();
            fill_every_set($sformatf("fill for hits in their own set, round %0d", round));
            for (int s = 0; s < 256; s++)
                first[s] = (s + round) % 4;
            for (int t = 0; t < 2; t++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    flows.push_back(set_flow(s, t == 0 ? first[s] : first[s] ^ 2));
                    hits.push_back(1'b1);
                end
                lookup_phase(flows, hits, $sformatf("hit %0d in its own set, round %0d", t, round));
            end

            flows.delete();
            hits.delete();
            for (int s = 0; s < 256; s++) begin
                flows.push_back(set_flow(s, 14));
                hits.push_back(1'b0);
            end
            lookup_phase(flows, hits, $sformatf("new flow after hits in their own set, round %0d", round));

            flows.delete();
            hits.delete();
            for (int s = 0; s < 256; s++) begin
                for (int w = 0; w < 4; w++) begin
                    if (w != (first[s] ^ 1)) begin
                        flows.push_back(set_flow(s, w));
                        hits.push_back(1'b1);
                    end
                end
                flows.push_back(set_flow(s, 14));
                hits.push_back(1'b1);
            end
            lookup_phase(flows, hits, $sformatf("kept after hits in their own set, round %0d", round));

            flows.delete();
            hits.delete();
            for (int s = 0; s < 256; s++) begin
                flows.push_back(set_flow(s, first[s] ^ 1));
                hits.push_back(1'b0);
            end
            lookup_phase(flows, hits, $sformatf("sibling of the first hit evicted, round %0d", round));
        end
    endtask

    // flows of the fill window sweep: ways 0 to 3 of a set, then the two new ones
    function automatic logic [31:0] window_flow(int set, int index);
        return make_flow(24'hd00000 + 24'(set * 8 + index), 8'(set));
    endfunction

    // A full set misses, and its response is released at a range of offsets from a hit on the
    // same set, so that the hit's update lands before the capture, between the capture and the
    // install, or after the install. The earlier hits make both bits that the timed hit writes
    // change, and a second new flow shows the bits that the install left.
    task automatic hit_during_fill();
        localparam int OFFSETS = 13;
        localparam int CASES = 4 * OFFSETS;
        int earlier_touches[4][$];
        int timed_way[4];
        logic [31:0] flows[$];
        bit hits[$];
        logic [31:0] kept[$];
        logic [31:0] evicted[$];
        bit kept_hits[$];
        bit evicted_hits[$];
        longint window_before;
        longint edge_before;

        earlier_touches[0] = {};
        timed_way[0] = 0;
        earlier_touches[1] = {0, 3};
        timed_way[1] = 1;
        earlier_touches[2] = {0};
        timed_way[2] = 2;
        earlier_touches[3] = {2, 0};
        timed_way[3] = 3;

        reload_cache();
        memory.latency_cycles = 24;
        for (int w = 0; w < 4; w++) begin
            flows.delete();
            hits.delete();
            for (int s = 0; s < CASES; s++) begin
                flows.push_back(window_flow(s, w));
                hits.push_back(1'b0);
            end
            lookup_phase(flows, hits, $sformatf("fill before the window sweep, way %0d", w));
        end
        for (int t = 0; t < 2; t++) begin
            flows.delete();
            hits.delete();
            for (int s = 0; s < CASES; s++) begin
                if (earlier_touches[s / OFFSETS].size() > t) begin
                    flows.push_back(window_flow(s, earlier_touches[s / OFFSETS][t]));
                    hits.push_back(1'b1);
                end
            end
            lookup_phase(flows, hits, $sformatf("touch %0d before the window sweep", t));
        end

        // negative offsets release the response before the hit is offered
        window_before = model.touches_during_fill;
        edge_before = model.touches_before_install;
        for (int s = 0; s < CASES; s++) begin
            int offset;
            offset = s % OFFSETS - 3;
            memory.hold = 1'b1;
            offer(window_flow(s, 4));
            cycles(40);
            if (offset < 0) begin
                memory.hold = 1'b0;
                cycles(-offset);
                offer(window_flow(s, timed_way[s / OFFSETS]));
            end
            else begin
                offer(window_flow(s, timed_way[s / OFFSETS]));
                cycles(offset);
                memory.hold = 1'b0;
            end
            wait_quiet();
        end
        $display("note: %0d fills with a hit on their set after the capture, %0d with the hit on the edge before the install",
                 model.touches_during_fill - window_before, model.touches_before_install - edge_before);
        if (model.touches_during_fill == window_before)
            fail("no hit updated the pseudo-LRU of a set between the capture and the install of its fill");
        if (model.touches_before_install == edge_before)
            fail("no hit updated the pseudo-LRU of a set on the edge before the install of its fill");

        flows.delete();
        hits.delete();
        for (int s = 0; s < CASES; s++) begin
            flows.push_back(window_flow(s, 5));
            hits.push_back(1'b0);
        end
        lookup_phase(flows, hits, "second new flow after the window sweep");

        // the two new flows stay, and two of the four ways are gone
        for (int s = 0; s < CASES; s++) begin
            int resident;
            resident = 0;
            for (int i = 0; i < 6; i++) begin
                if (model.flow_resident(window_flow(s, i))) begin
                    kept.push_back(window_flow(s, i));
                    kept_hits.push_back(1'b1);
                    resident++;
                end
                else begin
                    evicted.push_back(window_flow(s, i));
                    evicted_hits.push_back(1'b0);
                end
            end
            if (resident != 4 || !model.flow_resident(window_flow(s, 4)) || !model.flow_resident(window_flow(s, 5)))
                fail($sformatf("window sweep set %0d: %0d of its six flows resident in the model", s, resident));
        end
        lookup_phase(kept, kept_hits, "kept after the window sweep");
        lookup_phase(evicted, evicted_hits, "evicted by the window sweep");
    endtask

    // valid bits and pseudo-LRU of every set made visible through hits, misses and reads
    task automatic test_line_state();
        logic [31:0] flows[$];
        bit hits[$];
        int touch_order[4][$];
        int first_victim[4];
        int second_victim[4];
        int order[256];
        bit two_new[256];
        int freed[256];

        watchdog_ns = 200000.0;
        start_up(BASE_A);
        memory.latency_cycles = 24;
        bump_image_on_invalidate = 1'b1;

        // the load clears every valid bit: after it the ways refill in order, and each
        // lookup misses although the tags of the earlier lines are still in the macros
        fill_every_set("first fill");
        reload_cache();
        fill_every_set("fill after a load");

        // after a fill the pseudo-LRU bits are clear (way 0 next); each set touches ways in
        // one of four orders, then misses one new flow, or two in a row
        first_victim[0] = 0;
        second_victim[0] = 2;
        touch_order[1] = {0, 2, 1};
        first_victim[1] = 3;
        second_victim[1] = 0;
        touch_order[2] = {3, 0};
        first_victim[2] = 2;
        second_victim[2] = 1;
        touch_order[3] = {0, 3};
        first_victim[3] = 1;
        second_victim[3] = 2;
        for (int round = 0; round < 2; round++) begin
            if (round > 0) begin
                reload_cache();
                fill_every_set("fill for the second order");
            end
            for (int s = 0; s < 256; s++) begin
                order[s] = (s + round) % 4;
                two_new[s] = ((s / 4) + round) % 2 == 1;
            end
            for (int t = 0; t < 3; t++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    if (touch_order[order[s]].size() > t) begin
                        flows.push_back(set_flow(s, touch_order[order[s]][t]));
                        hits.push_back(1'b1);
                    end
                end
                lookup_phase(flows, hits, $sformatf("touch %0d", t));
            end
            for (int n = 0; n < 2; n++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    if (n == 0 || two_new[s]) begin
                        flows.push_back(set_flow(s, 4 + n));
                        hits.push_back(1'b0);
                    end
                end
                lookup_phase(flows, hits, $sformatf("new flow %0d in a full set", n));
            end
            for (int w = 0; w < 4; w++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    if (w != first_victim[order[s]] && !(two_new[s] && w == second_victim[order[s]])) begin
                        flows.push_back(set_flow(s, w));
                        hits.push_back(1'b1);
                    end
                end
                lookup_phase(flows, hits, $sformatf("way %0d kept", w));
            end
            for (int n = 0; n < 2; n++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    if (n == 0 || two_new[s]) begin
                        flows.push_back(set_flow(s, 4 + n));
                        hits.push_back(1'b1);
                    end
                end
                lookup_phase(flows, hits, $sformatf("new flow %0d resident", n));
            end
            for (int n = 0; n < 2; n++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    if (n == 0 || two_new[s]) begin
                        flows.push_back(set_flow(s, n == 0 ? first_victim[order[s]] : second_victim[order[s]]));
                        hits.push_back(1'b0);
                    end
                end
                lookup_phase(flows, hits, $sformatf("victim %0d evicted", n));
            end
        end

        // invalidate one way of every full set: the next install takes the freed way, not
        // way 0 that the pseudo-LRU names, and the other three stay; two rounds, so that
        // every set frees a way other than way 0 and a way other than way 1
        for (int round = 0; round < 2; round++) begin
            reload_cache();
            fill_every_set("fill before the invalidates");
            for (int s = 0; s < 256; s++) begin
                freed[s] = (s + 2 * round) % 4;
                invalidate(set_flow(s, freed[s]));
            end
            wait_quiet();
            for (int pass = 0; pass < 2; pass++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    flows.push_back(set_flow(s, 6));
                    hits.push_back(pass == 1);
                end
                lookup_phase(flows, hits, pass == 0 ? "new flow after the invalidate" : "new flow in the freed way");
                for (int w = 0; w < 4; w++) begin
                    flows.delete();
                    hits.delete();
                    for (int s = 0; s < 256; s++) begin
                        if (w != freed[s]) begin
                            flows.push_back(set_flow(s, w));
                            hits.push_back(1'b1);
                        end
                    end
                    lookup_phase(flows, hits, $sformatf("way %0d kept after the invalidate", w));
                end
            end
            flows.delete();
            hits.delete();
            for (int s = 0; s < 256; s++) begin
                flows.push_back(set_flow(s, freed[s]));
                hits.push_back(1'b0);
            end
            lookup_phase(flows, hits, "invalidated flow");
        end

        // hits decide two victims in a row while their set is the fill's set. After the fill the
        // pseudo-LRU is clear and flow 8 takes way 0. Hits on ways 2 and 1 leave bit 2 at 1, so
        // flows 9 and 10 take ways 3 and 0. The check clears the bits again, flow 11 takes way 0,
        // and hits on ways 0 and 3 must keep bit 1 at 1, so flows 12 and 13 take ways 1 and 2.
        // The pause moves the edges between an install and the next capture.
        reload_cache();
        fill_every_set("fill before the fill set touches");
        memory.latency_cycles = 4;
        for (int round = 0; round < 2; round++) begin
            int touches[2];
            int resident[4];
            if (round == 0) begin
                touches = '{2, 1};
                resident = '{10, 1, 2, 9};
            end
            else begin
                touches = '{11, 9};
                resident = '{11, 12, 13, 9};
            end
            for (int s = 0; s < 256; s++)
                touch_fill_set(s, round == 0 ? 8 : 11, touches, 2 * ((s + round) % 4));
            for (int w = 0; w < 4; w++) begin
                flows.delete();
                hits.delete();
                for (int s = 0; s < 256; s++) begin
                    flows.push_back(set_flow(s, resident[w]));
                    hits.push_back(1'b1);
                end
                lookup_phase(flows, hits, $sformatf("way %0d after the fill set touches, round %0d", w, round));
            end
        end
        memory.latency_cycles = 24;

        // set decode of the clear: one flow in every set, then the sets with index bit b set are invalidated
        reload_cache();
        flows.delete();
        hits.delete();
        for (int s = 0; s < 256; s++) begin
            flows.push_back(set_flow(s, 7));
            hits.push_back(1'b0);
        end
        lookup_phase(flows, hits, "one flow in every set");
        for (int b = 0; b < 8; b++) begin
            for (int s = 0; s < 256; s++) begin
                if (s[b])
                    invalidate(set_flow(s, 7));
                hits[s] = !s[b];
            end
            wait_quiet();
            lookup_phase(flows, hits, $sformatf("invalidates of the sets with index bit %0d", b));
        end
        check_counters("line state");
    endtask

    // replacement choice of full sets after hits, with hits on other sets and during fills
    task automatic test_replacement();
        start_up(BASE_A);
        memory.latency_cycles = 24;
        hits_stay_in_their_set();
        hit_during_fill();
        check_counters("replacement");
    endtask

    // a long random mix with a disable and enable in the middle
    task automatic test_random();
        logic [31:0] flows[$];

        start_up(BASE_A);
        for (int i = 0; i < 160; i++)
            flows.push_back(make_flow(24'ha00000 + 24'(i), 8'(random_below(24))));
        memory.latency_cycles = 10;
        memory.jitter_cycles = 200;
        memory.error_percent = 4;
        memory.arready_percent = 75;
        result_ready_percent = 85;
        invalidate_timing_check = 1'b1;
        bump_image_on_invalidate = 1'b1;
        for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < 1500; i++) begin
                offer(flows[random_below(flows.size())]);
                if (random_below(25) == 0)
                    invalidate(flows[random_below(flows.size())]);
                if (random_below(3) == 0)
                    cycles(random_below(4));
            end
            wait_quiet();
            if (round == 0) begin
                disable_core();
                reg_write_checked(BASE_LO, BASE_B[31:0]);
                reg_write_checked(BASE_HI, BASE_B[63:32]);
                reg_write_checked(CONTROL, 32'd1);
                wait_lookup_ready();
            end
        end
        memory.arready_percent = 100;
        check_counters("random");
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        cycles(1);
        case (test_name)
            "workload": test_workload();
            "miss_rate": test_miss_rate();
            "mixed": test_mixed();
            "merge": test_merge();
            "invalidate": test_invalidate();
            "ordering": test_ordering();
            "core_reset": test_core_reset();
            "reg_reset": test_reg_reset();
            "registers": test_registers();
            "random": test_random();
            "line_state": test_line_state();
            "replacement": test_replacement();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

endmodule
