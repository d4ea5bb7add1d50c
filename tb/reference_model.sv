module reference_model (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         lookup_valid,
    input  logic         lookup_ready,
    input  logic [31:0]  lookup_flow_id,
    input  logic [15:0]  lookup_handle,

    input  logic         result_valid,
    input  logic         result_ready,
    input  logic         result_hit,
    input  logic         result_error,
    input  logic [15:0]  result_handle,
    input  logic [31:0]  result_flow_id,
    input  logic [255:0] result_record,

    input  logic         axi_arvalid,
    input  logic         axi_arready,
    input  logic [63:0]  axi_araddr,
    input  logic [5:0]   axi_arid,
    input  logic         axi_rvalid,
    input  logic         axi_rready,
    input  logic [255:0] axi_rdata,
    input  logic [5:0]   axi_rid,
    input  logic [1:0]   axi_rresp,

    input  logic         invalidate_valid,
    input  logic         invalidate_ready,
    input  logic [31:0]  invalidate_flow_id,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_ack,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    input  logic [31:0]  reg_rdata
);

    // a fill is installed at the first maintenance edge at least this many edges after its capture
    localparam int INSTALL_DELAY = 3;

    // statistics only: a hit counts as near its fill within this many edges of the capture
    localparam int NEAR_FILL_EDGES = 8;

    // a disabled core may still take lookups until ENABLE has crossed over
    localparam real STOP_GRACE_NS = 40.0;

    typedef struct {
        logic [31:0]  flow;
        longint       alloc_edge;
        longint       close_edge;
        bit           cancelled;
        bit           have_read;
        longint       read_edge;
        logic [5:0]   read_id;
        bit           have_response;
        bit           error;
        logic [255:0] data;
        longint       capture_edge;
        bit           installed;
        longint       install_edge;
        longint       last_merge_edge;
    } entry_t;

    typedef struct {
        logic [31:0]  flow;
        logic [15:0]  handle;
        longint       accept_edge;
        bit           decided;
        bit           hit;
        logic [255:0] record;
        longint       source_read_edge;
        longint       fill_capture_edge;
        int           entry;
        bit           allocated;
    } lookup_t;

    typedef struct {
        int           entry;
        longint       edge_number;
        logic [7:0]   set;
        int           way;
        bit           chosen;
    } install_t;

    typedef struct {
        logic [7:0]   set;
        int           way;
        longint       edge_number;
    } touch_t;

    // configuration, register clock
    bit           config_enable;
    logic [63:0]  config_base;
    realtime      disable_time;
    int           miss_entries;

    // core
    bit           need_load;
    logic [63:0]  core_base;
    longint       edge_count;
    int           lookup_parity;

    bit           line_valid[256][4];
    logic [31:0]  line_flow[256][4];
    logic [255:0] line_record[256][4];
    longint       line_read_edge[256][4];
    longint       line_capture_edge[256][4];
    logic [2:0]   lru[256];
    longint       touch_edge[256];

    entry_t       entries[int];
    int           next_entry;
    int           read_entry[64];
    lookup_t      lookups[longint];
    longint       head_sequence;
    longint       tail_sequence;
    longint       decide_sequence;
    install_t     installs[$];
    touch_t       touches[$];
    longint       fresh_after[logic [31:0]];

    // counters as the specification defines them
    longint       count_lookups;
    longint       count_hits;
    longint       count_misses;
    longint       count_merges;
    longint       count_errors;
    longint       count_invalidates;
    longint       count_lines_cleared;
    longint       count_cancels;

    // statistics for the tests
    longint       results_taken;
    int           inflight_max;
    longint       merges_before_install;
    longint       hits_after_install;
    longint       reallocations_after_close;
    longint       evictions;
    longint       old_line_hits;
    longint       touches_during_fill;
    longint       touches_before_install;
    realtime      last_result_time;
    longint       last_result_edge;
    int           error_count;

    bit           ack_seen;
    bit           request_seen;
    bit           trace;

    initial begin
        trace = $test$plusargs("trace");
        config_enable = 1'b0;
        config_base = '0;
        disable_time = 0;
        miss_entries = 0;
        edge_count = 0;
        results_taken = 0;
        inflight_max = 0;
        merges_before_install = 0;
        hits_after_install = 0;
        reallocations_after_close = 0;
        evictions = 0;
        old_line_hits = 0;
        touches_during_fill = 0;
        touches_before_install = 0;
        last_result_time = 0;
        last_result_edge = 0;
        error_count = 0;
        ack_seen = 1'b0;
        request_seen = 1'b0;
        next_entry = 0;
        head_sequence = 0;
        tail_sequence = 0;
        decide_sequence = 0;
        core_reset();
    end

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30)
            $display("ERROR %0t reference_model: %s", $time, message);
    endfunction

    // CRC-8, polynomial 0x4D, flow ID bit 31 first, no final inversion
    function automatic logic [7:0] flow_set(logic [31:0] flow);
        logic [7:0] crc;
        logic feedback;
        crc = 8'h00;
        for (int i = 31; i >= 0; i--) begin
            feedback = crc[7] ^ flow[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc ^= 8'h4d;
        end
        return crc;
    endfunction

    function automatic int lru_victim(logic [2:0] bits);
        if (!bits[0])
            return bits[1] ? 1 : 0;
        return bits[2] ? 3 : 2;
    endfunction

    function automatic logic [2:0] lru_touch(logic [2:0] bits, int way);
        logic [2:0] next;
        next = bits;
        case (way)
            0: begin next[0] = 1'b1; next[1] = 1'b1; end
            1: begin next[0] = 1'b1; next[1] = 1'b0; end
            2: begin next[0] = 1'b0; next[2] = 1'b1; end
            default: begin next[0] = 1'b0; next[2] = 1'b0; end
        endcase
        return next;
    endfunction

    function automatic bit is_lookup_edge(longint number);
        return lookup_parity >= 0 && int'(number % 2) == lookup_parity;
    endfunction

    function automatic longint inflight();
        return tail_sequence - head_sequence;
    endfunction

    // every accepted lookup has its result and every allocated entry its read and response
    function automatic bit quiescent();
        if (inflight() != 0)
            return 1'b0;
        foreach (entries[i])
            if (!entries[i].have_response)
                return 1'b0;
        return installs.size() == 0;
    endfunction

    function automatic longint expected_counter(logic [7:0] address);
        case (address)
            8'h10: return count_lookups;
            8'h11: return count_hits;
            8'h12: return count_misses;
            8'h13: return count_merges;
            8'h14: return count_errors;
            8'h15: return count_invalidates;
            8'h16: return count_lines_cleared;
            8'h17: return count_cancels;
            default: return 0;
        endcase
    endfunction

    function automatic bit flow_resident(logic [31:0] flow);
        logic [7:0] set;
        set = flow_set(flow);
        for (int w = 0; w < 4; w++)
            if (line_valid[set][w] && line_flow[set][w] == flow)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int entries_waiting();
        int count;
        count = 0;
        foreach (entries[i])
            if (!entries[i].have_response)
                count++;
        return count;
    endfunction

    function automatic void clear_cache();
        for (int s = 0; s < 256; s++) begin
            for (int w = 0; w < 4; w++)
                line_valid[s][w] = 1'b0;
            lru[s] = 3'b000;
            touch_edge[s] = -1;
        end
    endfunction

    function automatic void core_reset();
        clear_cache();
        entries.delete();
        lookups.delete();
        installs.delete();
        touches.delete();
        fresh_after.delete();
        for (int i = 0; i < 64; i++)
            read_entry[i] = -1;
        head_sequence = tail_sequence;
        decide_sequence = tail_sequence;
        lookup_parity = -1;
        need_load = 1'b1;
        count_lookups = 0;
        count_hits = 0;
        count_misses = 0;
        count_merges = 0;
        count_errors = 0;
        count_invalidates = 0;
        count_lines_cleared = 0;
        count_cancels = 0;
    endfunction

    // the core copies RECORD_BASE and clears every valid bit before it runs
    function automatic void core_load();
        if (need_load) begin
            clear_cache();
            core_base = config_base;
            need_load = 1'b0;
        end
    endfunction

    function automatic void note(string message);
        if (trace)
            $display("trace %0t edge %0d: %s", $time, edge_count, message);
    endfunction

    // victim: the lowest invalid way, else the pseudo-LRU way, chosen again in the cycle before the install
    function automatic install_t choose_victim(install_t item);
        logic [7:0] set;
        set = flow_set(entries[item.entry].flow);
        item.set = set;
        item.way = -1;
        for (int w = 3; w >= 0; w--)
            if (!line_valid[set][w])
                item.way = w;
        if (item.way < 0)
            item.way = lru_victim(lru[set]);
        item.chosen = 1'b1;
        note($sformatf("victim of entry %0d flow %h: set %h way %0d (valid %b%b%b%b lru %b)", item.entry, entries[item.entry].flow,
                       set, item.way, line_valid[set][3], line_valid[set][2], line_valid[set][1], line_valid[set][0], lru[set]));
        return item;
    endfunction

    function automatic void install(install_t item, longint number);
        int index;
        logic [7:0] set;
        int way;
        item = choose_victim(item);
        index = item.entry;
        set = item.set;
        way = item.way;
        if (!item.chosen)
            fail($sformatf("install of entry %0d at edge %0d without a victim", index, number));
        for (int w = 0; w < 4; w++)
            if (line_valid[set][w] && line_flow[set][w] == entries[index].flow)
                fail($sformatf("flow %h installed in way %0d while resident in way %0d", entries[index].flow, way, w));
        if (line_valid[set][way])
            evictions++;
        if (touch_edge[set] > entries[index].capture_edge)
            touches_during_fill++;
        if (touch_edge[set] == number - 1)
            touches_before_install++;
        line_valid[set][way] = 1'b1;
        line_flow[set][way] = entries[index].flow;
        line_record[set][way] = entries[index].data;
        line_read_edge[set][way] = entries[index].read_edge;
        line_capture_edge[set][way] = entries[index].capture_edge;
        lru[set] = lru_touch(lru[set], way);
        note($sformatf("install entry %0d flow %h set %h way %0d at %0d", index, entries[index].flow, set, way, number));
        if (entries[index].last_merge_edge == number - 1)
            merges_before_install++;
        entries[index].installed = 1'b1;
        entries[index].install_edge = number;
        entries[index].close_edge = number;
    endfunction

    function automatic longint install_edge_after(longint number);
        if (!is_lookup_edge(number + INSTALL_DELAY))
            return number + INSTALL_DELAY;
        return number + INSTALL_DELAY + 1;
    endfunction

    // core reset: every core register and outstanding read is dropped, configuration kept
    always @(negedge rst_n) begin
        core_reset();
    end

    always @(posedge clk) begin
        longint n;
        bit accepted;
        bit taken;
        bit address_taken;
        bit response_taken;
        bit invalidated;
        install_t kept[$];
        touch_t later[$];
        logic [7:0] clear_set;
        logic [3:0] clear_ways;

        edge_count++;
        n = edge_count;
        accepted = lookup_valid && lookup_ready;
        taken = result_valid && result_ready;
        address_taken = axi_arvalid && axi_arready;
        response_taken = axi_rvalid && axi_rready;
        invalidated = invalidate_valid && invalidate_ready;

        if (rst_n) begin

            // slot parity, learnt from lookup_ready and invalidate_ready
            if (lookup_ready || invalidated) begin
                if (lookup_parity < 0)
                    lookup_parity = int'(n % 2);
                else if (int'(n % 2) != lookup_parity)
                    fail($sformatf("%s at edge %0d off the lookup edge parity", lookup_ready ? "lookup_ready" : "invalidate handshake", n));
            end

            // install at the maintenance edge before this one, unless it carried the probe
            kept.delete();
            foreach (installs[i]) begin
                install_t item;
                item = installs[i];
                if (item.edge_number == n - 1) begin
                    if (invalidated) begin
                        item.edge_number = n + 1;
                        kept.push_back(item);
                    end
                    else if (!entries[item.entry].cancelled) begin
                        install(item, n - 1);
                    end
                end
                else begin
                    kept.push_back(item);
                end
            end
            installs = kept;

            // pseudo-LRU updates of hits (e4)
            later.delete();
            foreach (touches[i]) begin
                if (touches[i].edge_number <= n) begin
                    lru[touches[i].set] = lru_touch(lru[touches[i].set], touches[i].way);
                    touch_edge[touches[i].set] = touches[i].edge_number;
                end
                else begin
                    later.push_back(touches[i]);
                end
            end
            touches = later;

            // invalidate takes effect at its handshake; the line is cleared after this edge's e2 sample
            clear_set = '0;
            clear_ways = '0;
            if (invalidated) begin
                bit cancelled;
                core_load();
                clear_set = flow_set(invalidate_flow_id);
                cancelled = 1'b0;
                for (int w = 0; w < 4; w++)
                    if (line_valid[clear_set][w] && line_flow[clear_set][w] == invalidate_flow_id)
                        clear_ways[w] = 1'b1;
                foreach (entries[i]) begin
                    if (entries[i].flow == invalidate_flow_id && entries[i].alloc_edge <= n - 1 && entries[i].close_edge < 0) begin
                        entries[i].cancelled = 1'b1;
                        entries[i].close_edge = n;
                        cancelled = 1'b1;
                    end
                end
                count_invalidates++;
                note($sformatf("invalidate flow %h set %h clears %b cancelled %b", invalidate_flow_id, clear_set, clear_ways, cancelled));
                if (clear_ways != '0)
                    count_lines_cleared++;
                if (cancelled)
                    count_cancels++;
                fresh_after[invalidate_flow_id] = n;
            end

            // read response captured into the fill register
            if (response_taken) begin
                int index;
                index = read_entry[axi_rid];
                if (index < 0) begin
                    fail($sformatf("response with rid %0d that has no outstanding read", axi_rid));
                end
                else begin
                    read_entry[axi_rid] = -1;
                    note($sformatf("response rid %0d entry %0d flow %h resp %0d", axi_rid, index, entries[index].flow, axi_rresp));
                    entries[index].have_response = 1'b1;
                    entries[index].error = (axi_rresp != 2'd0);
                    entries[index].data = (axi_rresp != 2'd0) ? '0 : axi_rdata;
                    entries[index].capture_edge = n;
                    if (entries[index].error) begin
                        count_errors++;
                        if (entries[index].close_edge < 0)
                            entries[index].close_edge = n;
                    end
                    else if (!entries[index].cancelled) begin
                        install_t item;
                        item.entry = index;
                        item.edge_number = install_edge_after(n);
                        item.set = '0;
                        item.way = -1;
                        item.chosen = 1'b0;
                        installs.push_back(item);
                    end
                end
            end

            // acceptance (e0)
            if (accepted) begin
                lookup_t item;
                core_load();
                if (!config_enable && ($realtime - disable_time) > STOP_GRACE_NS)
                    fail($sformatf("lookup flow %h accepted while ENABLE is 0", lookup_flow_id));
                item.flow = lookup_flow_id;
                item.handle = lookup_handle;
                item.accept_edge = n;
                item.decided = 1'b0;
                item.hit = 1'b0;
                item.record = '0;
                item.source_read_edge = -1;
                item.fill_capture_edge = -1;
                item.entry = -1;
                item.allocated = 1'b0;
                lookups[tail_sequence] = item;
                note($sformatf("accept handle %h flow %h", lookup_handle, lookup_flow_id));
                tail_sequence++;
                count_lookups++;
                if (inflight() > 258)
                    fail($sformatf("%0d lookups in flight, more than the reorder buffer and result stage hold", inflight()));
                if (int'(inflight()) > inflight_max)
                    inflight_max = int'(inflight());
            end

            // cache read and miss table search (e2)
            while (decide_sequence < tail_sequence && lookups[decide_sequence].accept_edge + 2 <= n) begin
                lookup_t item;
                logic [7:0] set;
                int hit_way;
                int match;
                item = lookups[decide_sequence];
                set = flow_set(item.flow);
                hit_way = -1;
                for (int w = 0; w < 4; w++)
                    if (line_valid[set][w] && line_flow[set][w] == item.flow)
                        hit_way = w;
                if (hit_way >= 0) begin
                    touch_t touch;
                    item.hit = 1'b1;
                    item.record = line_record[set][hit_way];
                    item.source_read_edge = line_read_edge[set][hit_way];
                    item.fill_capture_edge = line_capture_edge[set][hit_way];
                    touch.set = set;
                    touch.way = hit_way;
                    touch.edge_number = item.accept_edge + 4;
                    touches.push_back(touch);
                    count_hits++;
                    if (item.accept_edge + 2 - item.fill_capture_edge <= NEAR_FILL_EDGES)
                        hits_after_install++;
                    if (clear_ways[hit_way] && set == clear_set)
                        old_line_hits++;
                end
                else begin
                    match = -1;
                    foreach (entries[i])
                        if (entries[i].flow == item.flow && entries[i].alloc_edge <= item.accept_edge + 2 &&
                            (entries[i].close_edge < 0 || entries[i].close_edge > item.accept_edge + 2))
                            match = i;
                    if (match >= 0) begin
                        item.entry = match;
                        count_merges++;
                        entries[match].last_merge_edge = item.accept_edge + 2;
                    end
                    else begin
                        entry_t entry;
                        foreach (entries[i])
                            if (entries[i].flow == item.flow && entries[i].close_edge >= 0 && item.accept_edge + 2 - entries[i].close_edge <= 4)
                                reallocations_after_close++;
                        entry.flow = item.flow;
                        entry.alloc_edge = item.accept_edge + 4;
                        entry.close_edge = -1;
                        entry.cancelled = 1'b0;
                        entry.have_read = 1'b0;
                        entry.read_edge = -1;
                        entry.read_id = '0;
                        entry.have_response = 1'b0;
                        entry.error = 1'b0;
                        entry.data = '0;
                        entry.capture_edge = -1;
                        entry.installed = 1'b0;
                        entry.install_edge = -1;
                        entry.last_merge_edge = -1;
                        entries[next_entry] = entry;
                        item.allocated = 1'b1;
                        item.entry = next_entry;
                        next_entry++;
                        count_misses++;
                    end
                end
                item.decided = 1'b1;
                note($sformatf("e2 handle %h flow %h set %h: %s entry %0d lru %b", item.handle, item.flow, flow_set(item.flow), item.hit ? "hit" : "miss", item.entry, lru[flow_set(item.flow)]));
                lookups[decide_sequence] = item;
                decide_sequence++;
            end

            // the invalidate's clear, after the valid bits were sampled for this edge's e2
            for (int w = 0; w < 4; w++)
                if (clear_ways[w])
                    line_valid[clear_set][w] = 1'b0;

            // a fill captured at this edge chooses its victim from the state after it
            foreach (installs[i])
                if (!installs[i].chosen)
                    installs[i] = choose_victim(installs[i]);

            // read address: one read per allocated entry, at RECORD_BASE + flow ID x 32
            if (address_taken) begin
                logic [63:0] offset;
                logic [31:0] flow;
                int found;
                offset = axi_araddr - core_base;
                flow = offset[36:5];
                found = -1;
                if (offset[4:0] != 5'd0 || offset[63:37] != '0) begin
                    fail($sformatf("araddr %h is not RECORD_BASE %h plus a flow ID times 32", axi_araddr, core_base));
                end
                else begin
                    foreach (entries[i])
                        if (found < 0 && entries[i].flow == flow && !entries[i].have_read && entries[i].alloc_edge < n)
                            found = i;
                    if (found < 0)
                        fail($sformatf("read of flow %h (araddr %h) without an allocated entry", flow, axi_araddr));
                    else if (read_entry[axi_arid] >= 0)
                        fail($sformatf("arid %0d issued again while outstanding", axi_arid));
                    else begin
                        note($sformatf("read arid %0d entry %0d flow %h", axi_arid, found, flow));
                        entries[found].have_read = 1'b1;
                        entries[found].read_edge = n;
                        entries[found].read_id = axi_arid;
                        read_entry[axi_arid] = found;
                    end
                end
            end

            // result, in acceptance order
            if (taken) begin
                check_result(n);
            end

            // entries long finished and not waited on are forgotten
            if (n % 512 == 0)
                prune_entries(n);
        end
    end

    function automatic void prune_entries(longint n);
        int oldest;
        int stale[$];
        oldest = next_entry;
        for (longint q = head_sequence; q < tail_sequence; q++)
            if (lookups[q].entry >= 0 && lookups[q].entry < oldest)
                oldest = lookups[q].entry;
        foreach (entries[i])
            if (i < oldest && entries[i].have_response && entries[i].close_edge >= 0 && entries[i].capture_edge + 1024 < n)
                stale.push_back(i);
        foreach (stale[k])
            entries.delete(stale[k]);
    endfunction

    task automatic check_result(longint n);
        lookup_t item;
        bit expect_hit;
        bit expect_error;
        logic [255:0] expect_record;
        longint source_edge;

        results_taken++;
        note($sformatf("result handle %h flow %h hit %b error %b", result_handle, result_flow_id, result_hit, result_error));
        last_result_time = $realtime;
        last_result_edge = n;
        if (head_sequence == tail_sequence) begin
            fail($sformatf("result handle %h flow %h with no lookup outstanding", result_handle, result_flow_id));
            return;
        end
        item = lookups[head_sequence];
        lookups.delete(head_sequence);
        head_sequence++;

        if (result_handle !== item.handle || result_flow_id !== item.flow) begin
            fail($sformatf("result handle %h flow %h, expected handle %h flow %h (accepted at edge %0d)",
                           result_handle, result_flow_id, item.handle, item.flow, item.accept_edge));
            return;
        end
        if (!item.decided || n < item.accept_edge + 7) begin
            fail($sformatf("result of handle %h at edge %0d, only %0d edges after acceptance", item.handle, n, n - item.accept_edge));
            return;
        end

        if (item.hit) begin
            expect_hit = 1'b1;
            expect_error = 1'b0;
            expect_record = item.record;
            source_edge = item.source_read_edge;
        end
        else begin
            entry_t entry;
            entry = entries[item.entry];
            if (!entry.have_response || entry.capture_edge >= n) begin
                fail($sformatf("miss result handle %h flow %h before its read returned", item.handle, item.flow));
                return;
            end
            expect_hit = 1'b0;
            expect_error = entry.error;
            expect_record = entry.data;
            source_edge = entry.read_edge;
        end

        if (result_hit !== expect_hit)
            fail($sformatf("handle %h flow %h: result_hit %b, expected %b (accepted at edge %0d)",
                           item.handle, item.flow, result_hit, expect_hit, item.accept_edge));
        if (result_error !== expect_error)
            fail($sformatf("handle %h flow %h: result_error %b, expected %b", item.handle, item.flow, result_error, expect_error));
        if (result_record !== expect_record)
            fail($sformatf("handle %h flow %h: record %h, expected %h", item.handle, item.flow, result_record, expect_record));

        // a lookup accepted at or after an invalidate of its flow gets a record read after it
        if (!expect_error && fresh_after.exists(item.flow) && item.accept_edge >= fresh_after[item.flow] &&
            source_edge < fresh_after[item.flow])
            fail($sformatf("handle %h flow %h accepted at edge %0d returned a record read at edge %0d, before the invalidate at %0d",
                           item.handle, item.flow, item.accept_edge, source_edge, fresh_after[item.flow]));
    endtask

    // register port: configuration follows the completed writes
    always @(negedge reg_rst_n) begin
        if (config_enable)
            disable_time = $realtime;
        config_enable = 1'b0;
        config_base = '0;
        ack_seen = 1'b0;
        request_seen = 1'b0;
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n) begin

            // the core may see ENABLE before the acknowledge, so a rising ENABLE counts from the request
            if (reg_req && !request_seen) begin
                if (reg_write && reg_addr == 8'h01 && reg_wdata[0] && !config_enable) begin
                    config_enable = 1'b1;
                    need_load = 1'b1;
                end
            end
            request_seen = reg_req;

            if (reg_ack && !ack_seen) begin
                if (reg_write) begin
                    case (reg_addr)
                        8'h01: begin
                            if (!reg_wdata[0] && config_enable)
                                disable_time = $realtime;
                            config_enable = reg_wdata[0];
                        end
                        8'h04: if (!config_enable) config_base[31:0] = {reg_wdata[31:5], 5'd0};
                        8'h05: if (!config_enable) config_base[63:32] = reg_wdata;
                        default: ;
                    endcase
                end
                else begin
                    case (reg_addr)
                        8'h00: begin
                            if (reg_rdata[31:16] != 16'd256 || reg_rdata[15:8] != 8'd4 || reg_rdata[7:0] < 8'd16 || reg_rdata[7:0] > 8'd48)
                                fail($sformatf("PARAMS read %h", reg_rdata));
                            if (miss_entries != 0 && int'(reg_rdata[7:0]) != miss_entries)
                                fail($sformatf("PARAMS changed to %h", reg_rdata));
                            miss_entries = int'(reg_rdata[7:0]);
                        end
                        8'h01: if (reg_rdata != {31'd0, config_enable}) fail($sformatf("CONTROL read %h, expected %h", reg_rdata, config_enable));
                        8'h04: if (reg_rdata != {config_base[31:5], 5'd0}) fail($sformatf("RECORD_BASE_LO read %h, expected %h", reg_rdata, {config_base[31:5], 5'd0}));
                        8'h05: if (reg_rdata != config_base[63:32]) fail($sformatf("RECORD_BASE_HI read %h, expected %h", reg_rdata, config_base[63:32]));
                        8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: ;
                        default: if (reg_rdata != 32'd0) fail($sformatf("unused address %h read %h", reg_addr, reg_rdata));
                    endcase
                end
            end
            ack_seen = reg_ack;
        end
    end

endmodule
