// Self-checking top-level testbench of nht_top

module nht_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import nht_model_pkg::*;

    localparam int PIPES = 4;

    // register map
    localparam bit [11:0] ADDR_ID = 12'h000;
    localparam bit [11:0] ADDR_PARAMS = 12'h004;
    localparam bit [11:0] ADDR_COMMAND = 12'h010;
    localparam bit [11:0] ADDR_STATUS = 12'h014;
    localparam bit [11:0] ADDR_WDATA0_LO = 12'h020;
    localparam bit [11:0] ADDR_WDATA0_HI = 12'h024;
    localparam bit [11:0] ADDR_WDATA1_LO = 12'h028;
    localparam bit [11:0] ADDR_WDATA1_HI = 12'h02C;
    localparam bit [11:0] ADDR_INJECT = 12'h030;
    localparam bit [11:0] ADDR_RDATA_LO = 12'h040;
    localparam bit [11:0] ADDR_RDATA_HI = 12'h044;
    localparam bit [11:0] ADDR_CNT_CORRECTED = 12'h050;
    localparam bit [11:0] ADDR_CNT_UNCORRECTABLE = 12'h054;
    localparam bit [11:0] ADDR_CNT_HOLD = 12'h058;
    localparam bit [11:0] ADDR_CNT_WAIT = 12'h05C;
    localparam bit [11:0] ADDR_CNT_RANGE = 12'h060;

    localparam bit [31:0] ID_VALUE = 32'h4E48_5401;
    localparam bit [1:0] OKAY = 2'b00;
    localparam bit [1:0] SLVERR = 2'b10;

    // Both synchronized resets last exactly their minimum of three cfg_clk cycles. In
    // simulation the synchronizer takes exactly two cfg edges each way, so a pin held low for
    // six core cycles gives three at its output; silicon may take one edge more, which is
    // why the pin minimum is one cycle longer.
    localparam int RESET_CFG_CYCLES = 3;
    localparam int RESET_PIN_CYCLES = 2 * RESET_CFG_CYCLES;
    localparam int LATENCY = 18;
    localparam int HOLD_LIMIT = 12;

    // Ports
    // Inputs start at known levels, so that no clock root sees an edge at time zero.
    logic         core_clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;
    logic [3:0]   req_valid = '0;
    wire  [3:0]   req_ready;
    logic [51:0]  req_index;
    wire  [3:0]   rsp_valid;
    wire  [3:0]   rsp_uncorrectable;
    wire  [227:0] rsp_data;
    logic         axi_awvalid = 1'b0;
    wire          axi_awready;
    logic [11:0]  axi_awaddr;
    logic [2:0]   axi_awprot;
    logic         axi_wvalid = 1'b0;
    wire          axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    wire          axi_bvalid;
    logic         axi_bready;
    wire  [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    wire          axi_arready;
    logic [11:0]  axi_araddr;
    logic [2:0]   axi_arprot;
    wire          axi_rvalid;
    logic         axi_rready;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;

    nht_top dut (
        .core_clk          (core_clk),
        .cfg_clk           (cfg_clk),
        .scan_clk          (scan_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_index         (req_index),
        .rsp_valid         (rsp_valid),
        .rsp_uncorrectable (rsp_uncorrectable),
        .rsp_data          (rsp_data),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_awprot        (axi_awprot),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_arprot        (axi_arprot),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp)
    );

    real          period_ns;

    // Test processes set these, and one process moves them to the ports an eighth of a
    // period after the falling edge, so that every input changes at one known time.
    logic         master_awvalid;
    logic [11:0]  master_awaddr;
    logic [2:0]   master_awprot;
    logic         master_wvalid;
    logic [31:0]  master_wdata;
    logic [3:0]   master_wstrb;
    logic         master_bready;
    logic         master_arvalid;
    logic [11:0]  master_araddr;
    logic [2:0]   master_arprot;
    logic         master_rready;
    logic         core_rst_pin;
    logic         cfg_rst_pin;

    initial begin
        core_rst_n = 0;
        cfg_rst_n = 0;
        scan_en = 0;
        scan_mode = 0;
        scan_in = '0;
        req_valid = '0;
        req_index = '0;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
    end

    always @(negedge core_clk) begin
        #(period_ns / 8.0);
        axi_awvalid = master_awvalid;
        axi_awaddr = master_awaddr;
        axi_awprot = master_awprot;
        axi_wvalid = master_wvalid;
        axi_wdata = master_wdata;
        axi_wstrb = master_wstrb;
        axi_bready = master_bready;
        axi_arvalid = master_arvalid;
        axi_araddr = master_araddr;
        axi_arprot = master_arprot;
        axi_rready = master_rready;
        core_rst_n = core_rst_pin;
        cfg_rst_n = cfg_rst_pin;
    end

    // Run settings
    string  test_name;
    int     seed;
    int     error_count;
    int     max_errors;
    int     num_banks;
    nht_model model;
    nht_bank_model banks;

    // Bench state
    typedef enum int {PIPE_OFF, PIPE_RANDOM, PIPE_POOL, PIPE_FIXED, PIPE_SCRIPT} pipe_mode_t;

    typedef struct {
        longint    accept_edge;
        bit [12:0] index;
    } lookup_t;

    typedef struct {
        bit [1:0] resp;
        longint   request_edge;
        longint   done_edge;
        bit       dropped;
        bit [31:0] data;
    } axi_result_t;

    longint     edge_count;
    bit         cfg_edge;
    event       cycle_done;
    bit         checking;

    pipe_mode_t pipe_mode [PIPES];
    int         valid_percent [PIPES];
    bit [12:0]  pool [PIPES][$];
    bit [12:0]  fixed_index [PIPES];
    bit [12:0]  script [PIPES][$];
    bit [3:0]   ready_seen;
    bit [3:0]   ready_before;
    int         ready_low_run [PIPES];
    lookup_t    outstanding [PIPES][$];
    longint     last_accept_edge [PIPES];

    // per pipe and entry, the write whose data the latest lookup returned
    longint     newest_seen [PIPES][int];

    // statistics
    longint     accepts_total;
    longint     accepts_window;
    longint     window_cycles;
    bit         window_open;
    int         latency_max;
    longint     results_checked;
    longint     results_unknown;
    longint     hold_cycles;
    longint     expected_corrected;
    longint     expected_uncorrectable;
    longint     expected_range;
    bit         counts_exact;
    bit         ready_must_stay_high;
    longint     ready_drops;

    // counter events by counting cycle
    bit         event_log;
    int         hold_at [longint];
    int         wait_at [longint];
    int         range_at [longint];
    int         corrected_at [longint];
    int         uncorrectable_at [longint];

    // reset models, counted from the synchronizer outputs
    bit         core_sync1;
    bit         core_sync2;
    bit         cfg_sync1;
    bit         cfg_sync2;
    bit         core_reset_now;
    bit         cfg_reset_now;
    bit         core_reset_before;
    bit         cfg_reset_before;
    longint     core_reset_end_edge;
    longint     cfg_reset_end_edge;
    longint     core_reset_start_edge;
    longint     cfg_reset_start_edge;
    int         core_resets_seen;
    int         cfg_resets_seen;

    // AXI handshake tracking
    bit         awready_seen;
    bit         wready_seen;
    bit         arready_seen;
    bit         bvalid_seen;
    bit         rvalid_seen;
    bit [1:0]   bresp_seen;
    bit [1:0]   rresp_seen;
    bit [31:0]  rdata_seen;
    int         aw_count;
    int         w_count;
    int         b_count;
    int         ar_count;
    int         r_count;
    longint     aw_edge;
    longint     w_edge;
    longint     b_edge;
    longint     ar_edge;
    longint     r_edge;
    bit [1:0]   last_bresp;
    bit [1:0]   last_rresp;
    bit [31:0]  last_rdata;
    int         writes_open;
    int         reads_open;
    bit         b_was_waiting;
    bit [1:0]   b_waiting_resp;
    bit         r_was_waiting;
    bit [31:0]  r_waiting_data;

    // staged payload as the bench wrote it
    bit [31:0]  staged [12'h000:12'h03F];
    bit [11:0]  write_addr_presented;
    bit [31:0]  write_data_presented;
    bit         command_is_row;
    int         command_bank;
    int         command_row;
    bit         command_open;
    longint     command_slot;

    // the reserved cycle of the COMMAND whose response is awaited, and its bank read
    bit         response_for_command;
    longint     response_slot;
    int         response_read_cycles;

    // what became of the open row write: pending, ran, not run, either
    typedef enum int {RUN_PENDING, RUN_DONE, RUN_NONE, RUN_EITHER} run_state_t;
    run_state_t command_run;

    // AXI ready rules
    bit         write_pending_before;
    bit         write_ready_before;
    bit         both_valid_before;
    bit         read_pending_before;
    bit         any_reset_before_edge;

    // Error reporting
    function automatic void fail(string message);
        error_count++;
        $display("ERROR cycle %0d: %s", edge_count, message);
        if (error_count >= max_errors) begin
            finish_run();
        end
    endfunction

    function automatic void finish_run();
        if (error_count == 0) begin
            $display("FIGURE cycles %0d", edge_count);
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
            $fatal(1, "BENCH FAIL");
        end
    endfunction

    // Clocks
    // cfg_clk is derived from the same loop so that its rising edges land on every other
    // core_clk rising edge in the same time step.
    initial begin
        core_clk = 0;
        cfg_clk = 0;
        scan_clk = 0;
        period_ns = 0.840;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("core_clk period %0.3f ns", period_ns);
        end
        forever begin
            #(period_ns / 2.0);
            {core_clk, cfg_clk} = {1'b1, ~cfg_clk};
            #(period_ns / 2.0);
            core_clk = 0;
        end
    end

    // Watchdog
    longint watchdog_cycles;

    initial begin
        watchdog_cycles = 200000;
        if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
        end
        forever begin
            @(posedge core_clk);
            if (edge_count > watchdog_cycles) begin
                fail("watchdog expired");
                finish_run();
            end
        end
    end

    // Edge bookkeeping
    // Both synchronizers run on cfg_clk, so both domains change reset state only at cfg edges.
    always @(posedge core_clk) begin
        edge_count++;
        cfg_edge = cfg_clk;

        core_reset_before = core_reset_now;
        cfg_reset_before = cfg_reset_now;
        if (cfg_edge) begin
            core_sync2 = core_sync1;
            core_sync1 = core_rst_n;
            cfg_sync2 = cfg_sync1;
            cfg_sync1 = cfg_rst_n;
        end
        core_reset_now = !core_sync2;
        cfg_reset_now = !cfg_sync2;
        if (cfg_reset_now && !cfg_reset_before) begin
            cfg_reset_start_edge = edge_count;
            cfg_resets_seen++;
            cfg_reset_hits_command();
        end
        if (!cfg_reset_now && cfg_reset_before) begin
            cfg_reset_end_edge = edge_count;
        end
        record_accepts();
        if (core_reset_now && !core_reset_before) begin
            core_reset_start_edge = edge_count;
            core_resets_seen++;
            drop_lookups();
            core_reset_hits_command();
            if (banks != null) begin
                banks.reset();
            end

            // the counters restart, exactly so only when no result was near the port
            for (int p = 0; p < PIPES; p++) begin
                if (outstanding[p].size() != 0 || last_accept_edge[p] + LATENCY + 2 >= edge_count) begin
                    counts_exact = 0;
                end
            end
            expected_corrected = 0;
            expected_uncorrectable = 0;
            expected_range = 0;
            hold_cycles = 0;
            if (banks != null) begin
                banks.clear_counts();
            end
        end
        if (!core_reset_now && core_reset_before) begin
            core_reset_end_edge = edge_count;
        end

        if (cfg_edge) begin
            axi_edge();
            if (cfg_reset_now) begin
                for (int a = 12'h020; a <= 12'h03C; a += 4) begin
                    staged[a] = '0;
                end
            end
        end
    end

    function automatic void drop_lookups();
        // results already in the output register still leave; later ones are lost
        for (int p = 0; p < PIPES; p++) begin
            lookup_t kept [$];
            for (int i = 0; i < outstanding[p].size(); i++) begin
                if (outstanding[p][i].accept_edge + LATENCY - 1 <= edge_count) begin
                    kept.push_back(outstanding[p][i]);
                end
            end
            outstanding[p] = kept;
        end
    endfunction

    function automatic void record_accepts();
        bit [3:0] accepted;
        int bank [4];
        int offset [4];
        accepted = '0;
        for (int p = 0; p < PIPES; p++) begin
            bank[p] = -1;
            offset[p] = 0;
            if (req_valid[p] === 1'b1 && ready_seen[p] && !core_reset_before) begin
                lookup_t l;
                l.accept_edge = edge_count;
                l.index = req_index[13 * p +: 13];
                outstanding[p].push_back(l);
                last_accept_edge[p] = edge_count;
                accepts_total++;
                accepted[p] = 1;
                if (window_open) begin
                    accepts_window++;
                end
                if (model != null) begin
                    int e;
                    e = model.entry_of(l.index);
                    if (e < 0) begin
                        expected_range++;
                        if (event_log) begin
                            range_at[edge_count + 1]++;
                        end
                    end else begin
                        bank[p] = e / ENTRIES_PER_BANK;
                        offset[p] = e % ENTRIES_PER_BANK;
                    end
                end
            end
        end
        if (window_open) begin
            window_cycles++;
        end
        if (banks != null) begin
            longint waits_before;
            waits_before = banks.wait_events;
            banks.step(edge_count, accepted, bank, offset);
            // waits of cycle t - 1, counted in cycle t + 1
            if (event_log) begin
                wait_at[edge_count + 1] += int'(banks.wait_events - waits_before);
            end
            if (banks.problem != "") begin
                fail(banks.problem);
            end
        end
    endfunction

    // The reserved cycle that a command accepted at edge a runs in. Reserved cycles are
    // E + 32k after the core reset ends at E, and both a and E are cfg edges, so the
    // first one the core can use is at a + 2 or later.
    function automatic longint reserved_cycle_after(longint a);
        longint c;
        c = core_reset_end_edge;
        while (c < a + 2) begin
            c += 32;
        end
        return c;
    endfunction

    // A core reset at R cuts an open command: one that ran before R stays run, one whose
    // reserved cycle is R itself may or may not have run, and a later one never runs.
    function automatic void core_reset_hits_command();
        if (command_open && command_run == RUN_PENDING) begin
            if (command_slot < edge_count) begin
                command_run = RUN_DONE;
            end else if (command_slot == edge_count) begin
                command_run = RUN_EITHER;
            end else begin
                command_run = RUN_NONE;
            end
        end
    endfunction

    // A cfg reset at R drops an open command that the core has not yet run.
    function automatic void cfg_reset_hits_command();
        if (banks != null) begin
            banks.drop_commands_after(edge_count);
        end
        if (command_open && command_run == RUN_PENDING) begin
            if (command_slot < edge_count) begin
                command_run = RUN_DONE;
            end else if (command_slot == edge_count) begin
                command_run = RUN_EITHER;
            end else begin
                command_run = RUN_NONE;
            end
        end
    endfunction

    // AXI handshakes at cfg_clk edges
    function automatic void axi_edge();
        bit aw_now;
        bit w_now;
        aw_now = axi_awvalid && awready_seen;
        w_now = axi_wvalid && wready_seen;
        if (aw_now) begin
            aw_count++;
            aw_edge = edge_count;
        end
        if (w_now) begin
            w_count++;
            w_edge = edge_count;
        end
        if ((aw_now || w_now) && aw_count == w_count) begin
            writes_open++;
            write_accepted();
        end
        if (aw_count != w_count && aw_now && w_now) begin
            fail("AW and W counts diverged");
        end

        if (bvalid_seen) begin
            if (checking && writes_open == 0) begin
                fail("BVALID without an accepted write");
            end
            if (axi_bready) begin
                b_count++;
                b_edge = edge_count;
                last_bresp = bresp_seen;
                writes_open--;
                b_was_waiting = 0;
                write_done();
            end else begin
                b_was_waiting = 1;
                b_waiting_resp = bresp_seen;
            end
        end else if (checking && b_was_waiting && !cfg_reset_now) begin
            fail("BVALID dropped before BREADY");
            b_was_waiting = 0;
        end else begin
            b_was_waiting = 0;
        end

        if (axi_arvalid && arready_seen) begin
            if (core_reset_before || cfg_reset_before) begin
                fail($sformatf("read of %03h accepted while a domain is in reset", axi_araddr));
            end
            ar_count++;
            ar_edge = edge_count;
            reads_open++;
        end
        if (rvalid_seen) begin
            if (checking && reads_open == 0) begin
                fail("RVALID without an accepted read");
            end
            if (axi_rready) begin
                r_count++;
                r_edge = edge_count;
                last_rresp = rresp_seen;
                last_rdata = rdata_seen;
                reads_open--;
                r_was_waiting = 0;
            end else begin
                r_was_waiting = 1;
                r_waiting_data = rdata_seen;
            end
        end else if (checking && r_was_waiting && !cfg_reset_now) begin
            fail("RVALID dropped before RREADY");
            r_was_waiting = 0;
        end else begin
            r_was_waiting = 0;
        end

        // a cfg reset drops every response in flight
        if (cfg_reset_before) begin
            writes_open = 0;
            reads_open = 0;
            b_was_waiting = 0;
            r_was_waiting = 0;
        end
    endfunction

    function automatic bit [31:0] inject_word(int entries, bit enable_a, int bit_a, bit enable_b, int bit_b);
        bit [31:0] word;
        word = '0;
        word[17:16] = 2'(entries);
        word[14] = enable_b;
        word[13:8] = 6'(bit_b);
        word[6] = enable_a;
        word[5:0] = 6'(bit_a);
        return word;
    endfunction

    function automatic bit [63:0] inject_mask(bit [31:0] inject, int half);
        bit [63:0] mask;
        mask = '0;
        if (inject[16 + half]) begin
            if (inject[6]) begin
                mask[inject[5:0]] = ~mask[inject[5:0]];
            end
            if (inject[14]) begin
                mask[inject[13:8]] = ~mask[inject[13:8]];
            end
        end
        return mask;
    endfunction

    function automatic void write_accepted();
        if (core_reset_before) begin
            fail("write accepted while the core is in reset");
        end
        if (cfg_reset_before) begin
            fail("write accepted while the cfg domain is in reset");
        end
        response_for_command = 0;
        if (write_addr_presented == ADDR_COMMAND && int'(write_data_presented[12:8]) < num_banks) begin
            longint slot;
            bit never_runs;

            // a COMMAND taken at the edge where either reset asserts is never run
            never_runs = core_reset_now || cfg_reset_now;
            slot = reserved_cycle_after(edge_count);
            if (banks != null && !never_runs) begin
                banks.add_command(slot, int'(write_data_presented[12:8]));
            end
            response_for_command = 1;
            response_slot = slot;
            response_read_cycles = write_data_presented[24] ? 2 : 0;
            if (!write_data_presented[24]) begin
                bit [63:0] codeword0;
                bit [63:0] codeword1;
                codeword0 = model.encode({staged[ADDR_WDATA0_HI][24:0], staged[ADDR_WDATA0_LO]})
                    ^ inject_mask(staged[ADDR_INJECT], 0);
                codeword1 = model.encode({staged[ADDR_WDATA1_HI][24:0], staged[ADDR_WDATA1_LO]})
                    ^ inject_mask(staged[ADDR_INJECT], 1);
                command_is_row = 1;
                command_bank = int'(write_data_presented[12:8]);
                command_row = int'(write_data_presented[7:0]);
                command_open = 1;
                command_slot = slot;
                command_run = never_runs ? RUN_NONE : RUN_PENDING;
                model.write_row(command_bank, command_row, codeword0, codeword1, edge_count);
            end
        end
    endfunction

    function automatic void write_done();
        // the core reports a command done only after its reserved cycle, and an entry
        // read after the two cycles of its bank read
        if (response_for_command && last_bresp == OKAY && edge_count <= response_slot + response_read_cycles) begin
            fail($sformatf("COMMAND answered OKAY at cycle %0d, before its reserved cycle %0d had passed",
                           edge_count, response_slot + response_read_cycles));
        end
        response_for_command = 0;
        if (command_open && last_bresp == OKAY && command_run == RUN_NONE) begin
            fail($sformatf("OKAY for the row write of bank %0d row %0d, which a reset stopped before it ran",
                           command_bank, command_row));
        end
        if (command_open && last_bresp == OKAY) begin
            command_run = RUN_DONE;
        end
        settle_command();
    endfunction

    // The open row write ends, by its B response or dropped by a cfg reset.
    function automatic void settle_command();
        if (!command_open) begin
            return;
        end
        case (command_run)
            RUN_DONE: model.finish_row(command_bank, command_row, edge_count, 1);
            RUN_NONE: begin
                model.cancel_row(command_bank, command_row);
                for (int p = 0; p < PIPES; p++) begin
                    newest_seen[p].delete(command_bank * ENTRIES_PER_BANK + command_row * 2);
                    newest_seen[p].delete(command_bank * ENTRIES_PER_BANK + command_row * 2 + 1);
                end
            end
            default: model.finish_row(command_bank, command_row, edge_count, 0);
        endcase
        command_open = 0;
    endfunction

    // Per-cycle checks and request driving
    always @(negedge core_clk) begin
        if (checking) begin
            check_results();
        end
        drive_requests();
        -> cycle_done;
    end

    // Sample handshake outputs late in the cycle, after every input of this cycle has settled.
    always @(negedge core_clk) begin
        #(period_ns / 4.0);
        sample_outputs();
    end

    function automatic void check_results();
        for (int p = 0; p < PIPES; p++) begin
            logic       valid;
            logic       uncorrectable;
            logic [56:0] data;
            valid = rsp_valid[p];
            uncorrectable = rsp_uncorrectable[p];
            data = rsp_data[57 * p +: 57];

            if (valid !== 1'b0 && valid !== 1'b1) begin
                fail($sformatf("pipe %0d rsp_valid is unknown", p));
            end else if (valid === 1'b0) begin
                if (uncorrectable !== 1'b0 || data !== '0) begin
                    fail($sformatf("pipe %0d result outputs not zero outside a valid result", p));
                end
                if (outstanding[p].size() > 0 && outstanding[p][0].accept_edge + LATENCY - 1 <= edge_count) begin
                    fail($sformatf("pipe %0d missing result for index %0h accepted at cycle %0d",
                                   p, outstanding[p][0].index, outstanding[p][0].accept_edge));
                    void'(outstanding[p].pop_front());
                end
            end else begin
                if (outstanding[p].size() == 0) begin
                    fail($sformatf("pipe %0d result without a request", p));
                end else begin
                    lookup_t l;
                    int latency;
                    l = outstanding[p].pop_front();
                    latency = int'(edge_count + 1 - l.accept_edge);
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                    if (latency != LATENCY) begin
                        fail($sformatf("pipe %0d result for index %0h accepted at cycle %0d after %0d cycles",
                                       p, l.index, l.accept_edge, latency));
                    end
                    check_data(p, l, data, uncorrectable);
                end
            end
        end
    endfunction

    function automatic void check_data(int p, lookup_t l, logic [56:0] data, logic uncorrectable);
        int e;
        int verdict;
        longint matched_edge;
        decoded_t expected;
        bit flags_agree;
        e = model.entry_of(l.index);
        if (e < 0) begin
            if (data !== '0 || uncorrectable !== 1'b1) begin
                fail($sformatf("pipe %0d index %0h out of range: data %0h flag %b, expected 0 and 1",
                               p, l.index, data, uncorrectable));
            end
            results_checked++;
            return;
        end
        verdict = model.check_read_version(e, l.accept_edge, edge_count + 1, data, uncorrectable, expected,
                                           flags_agree, matched_edge);
        if (verdict == 1) begin
            if (newest_seen[p].exists(e) && matched_edge < newest_seen[p][e]) begin
                fail($sformatf("pipe %0d index %0h accepted at cycle %0d returns the entry as before the write of cycle %0d, which an earlier lookup of this pipe already returned",
                               p, l.index, l.accept_edge, newest_seen[p][e]));
            end
            newest_seen[p][e] = matched_edge;
        end
        if (verdict == 2) begin
            results_unknown++;
            counts_exact = 0;
        end else if (verdict == 0) begin
            fail($sformatf("pipe %0d index %0h accepted at cycle %0d: data %0h flag %b, expected %0h flag %b",
                           p, l.index, l.accept_edge, data, uncorrectable, expected.data, expected.uncorrectable));
        end else begin
            results_checked++;
            if (!flags_agree) begin
                counts_exact = 0;
            end
            expected_corrected += expected.corrected;
            expected_uncorrectable += expected.uncorrectable;

            if (event_log) begin
                corrected_at[edge_count + 1] += expected.corrected;
                uncorrectable_at[edge_count + 1] += expected.uncorrectable;
            end
        end
    endfunction

    function automatic void sample_outputs();
        bit axi_edge_next;
        axi_edge_next = !cfg_clk;

        // lookups
        for (int p = 0; p < PIPES; p++) begin
            bit ready;
            ready = (req_ready[p] === 1'b1);
            if (checking && req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) begin
                fail($sformatf("pipe %0d req_ready is unknown", p));
            end
            if (checking) begin
                if (core_reset_now && ready) begin
                    fail($sformatf("pipe %0d ready while the core is in reset", p));
                end
                if (!core_reset_now && core_reset_before && !ready) begin
                    fail($sformatf("pipe %0d not ready in the first cycle after the core reset", p));
                end
                if (!core_reset_now && banks != null && ready != banks.ready(p)) begin
                    fail($sformatf("pipe %0d req_ready %b, the bank service rules give %b", p, ready, banks.ready(p)));
                end
                if (!core_reset_now && !core_reset_before && ready_before[p] && !ready) begin
                    ready_drops++;
                    if (last_accept_edge[p] != edge_count) begin
                        fail($sformatf("pipe %0d ready dropped without an accept", p));
                    end
                    if (ready_must_stay_high) begin
                        fail($sformatf("pipe %0d ready dropped with no table command pending", p));
                    end
                end
                if (!core_reset_now && !ready) begin
                    ready_low_run[p]++;
                    hold_cycles++;
                    if (event_log) begin
                        hold_at[edge_count + 1]++;
                    end
                    if (ready_low_run[p] > HOLD_LIMIT) begin
                        fail($sformatf("pipe %0d ready low for more than %0d cycles", p, HOLD_LIMIT));
                        ready_low_run[p] = 0;
                    end
                end else begin
                    ready_low_run[p] = 0;
                end
            end
            ready_seen[p] = ready;
        end
        ready_before = ready_seen;

        // AXI readies in every core cycle of a reset
        if (checking && (core_reset_now || cfg_reset_now)
            && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
            fail("AXI ready not low while a domain is in reset");
        end

        // AXI, for the coming cfg_clk edge
        if (axi_edge_next) begin
            awready_seen = (axi_awready === 1'b1);
            wready_seen = (axi_wready === 1'b1);
            arready_seen = (axi_arready === 1'b1);
            bvalid_seen = (axi_bvalid === 1'b1);
            rvalid_seen = (axi_rvalid === 1'b1);
            bresp_seen = axi_bresp;
            rresp_seen = axi_rresp;
            rdata_seen = axi_rdata;
            if (checking) begin
                if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 5'bx
                    || ^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 1'bx) begin
                    fail("AXI handshake output unknown");
                end
                if ((core_reset_now || cfg_reset_now) && (awready_seen || wready_seen || arready_seen)) begin
                    fail("AXI ready high while a domain is in reset");
                end
                if (cfg_reset_now && (bvalid_seen || rvalid_seen)) begin
                    fail("AXI response valid during the cfg reset");
                end
                if (bvalid_seen && b_was_waiting && bresp_seen != b_waiting_resp) begin
                    fail("BRESP changed before BREADY");
                end
                if (rvalid_seen && r_was_waiting && rdata_seen != r_waiting_data) begin
                    fail("RDATA changed before RREADY");
                end
                if (bvalid_seen && bresp_seen != OKAY && bresp_seen != SLVERR) begin
                    fail($sformatf("unexpected BRESP %b", bresp_seen));
                end
                if (rvalid_seen && rresp_seen != OKAY && rresp_seen != SLVERR) begin
                    fail($sformatf("unexpected RRESP %b", rresp_seen));
                end
                check_axi_readies();
            end
            write_pending_before = writes_open != 0;
            write_ready_before = awready_seen;
            both_valid_before = axi_awvalid === 1'b1 && axi_wvalid === 1'b1;
            read_pending_before = reads_open != 0;
            any_reset_before_edge = core_reset_now || cfg_reset_now;
        end
    endfunction

    // Write readies rise together for one cfg cycle, in the cycle after both valids were
    // seen by an idle slave. ARREADY is high whenever no read is open and neither domain
    // was in reset in the last two cfg cycles.
    function automatic void check_axi_readies();
        bit in_reset;
        in_reset = core_reset_now || cfg_reset_now;
        if (awready_seen != wready_seen) begin
            fail($sformatf("AWREADY %b and WREADY %b differ", awready_seen, wready_seen));
        end
        if (awready_seen && write_ready_before) begin
            fail("write readies high for two cfg cycles in a row");
        end
        if (awready_seen && !both_valid_before) begin
            fail("write readies high without both valids seen at the cfg edge before");
        end
        if (awready_seen && write_pending_before) begin
            fail("write readies high while a write is open");
        end
        if (!awready_seen && both_valid_before && !write_pending_before && !write_ready_before
            && !any_reset_before_edge && !in_reset) begin
            fail("write readies low in the cfg cycle after an idle slave saw both valids");
        end
        if (arready_seen && reads_open != 0) begin
            fail("ARREADY high while a read is open");
        end
        if (!arready_seen && reads_open == 0 && !read_pending_before && !any_reset_before_edge && !in_reset) begin
            fail("ARREADY low with no read open and no reset");
        end
    endfunction

    // Request driving
    function automatic bit [12:0] random_index(int p);
        case (pipe_mode[p])
            PIPE_RANDOM: return 13'($urandom_range(8191));
            PIPE_POOL: return pool[p][$urandom_range(pool[p].size() - 1)];
            PIPE_FIXED: return fixed_index[p];
            default: return '0;
        endcase
    endfunction

    function automatic void drive_requests();
        for (int p = 0; p < PIPES; p++) begin
            bit accepted_last;
            accepted_last = outstanding[p].size() > 0 && outstanding[p][$].accept_edge == edge_count;

            // a request stays on the port until it is taken
            if (req_valid[p] === 1'b1 && !accepted_last) begin
                continue;
            end
            if (pipe_mode[p] == PIPE_SCRIPT) begin
                if (accepted_last && req_valid[p] === 1'b1) begin
                    void'(script[p].pop_front());
                end
                if (script[p].size() > 0) begin
                    req_valid[p] = 1'b1;
                    req_index[13 * p +: 13] = script[p][0];
                end else begin
                    req_valid[p] = 1'b0;
                    req_index[13 * p +: 13] = 13'($urandom);
                end
            end else if (pipe_mode[p] != PIPE_OFF && $urandom_range(99) < valid_percent[p]) begin
                req_valid[p] = 1'b1;
                req_index[13 * p +: 13] = random_index(p);
            end else begin
                req_valid[p] = 1'b0;
                req_index[13 * p +: 13] = 13'($urandom);
            end
        end
    endfunction

    // Known rows
    typedef struct {
        int bank;
        int row;
    } row_t;

    row_t known_rows [$];

    typedef struct {
        bit [31:0] inject;
        string     what;
    } ecc_case_t;

    typedef enum int {RESET_CORE, RESET_CFG, RESET_BOTH} reset_kind_t;

    bit                commands_running;

    // Cycle functions
    task automatic cycles(int n);
        repeat (n) @(cycle_done);
    endtask

    // Stops every pipe and waits until the last result is out.
    task automatic quiesce();
        for (int p = 0; p < PIPES; p++) begin
            pipe_mode[p] = PIPE_OFF;
            script[p].delete();
        end
        cycles(1);
        while (req_valid !== 4'b0) begin
            for (int p = 0; p < PIPES; p++) begin
                if (req_valid[p] === 1'b1) begin
                    pipe_mode[p] = PIPE_OFF;
                end
            end
            cycles(1);
        end
        cycles(LATENCY + 4);
    endtask

    task automatic wait_scripts();
        bit busy;
        do begin
            cycles(1);
            busy = 0;
            for (int p = 0; p < PIPES; p++) begin
                if (script[p].size() != 0) begin
                    busy = 1;
                end
            end
        end while (busy);
    endtask

    task automatic set_pool(int p, bit [12:0] indexes [$], int percent);
        pool[p] = indexes;
        valid_percent[p] = percent;
        pipe_mode[p] = PIPE_POOL;
    endtask

    task automatic set_fixed(int p, bit [12:0] index, int percent);
        fixed_index[p] = index;
        valid_percent[p] = percent;
        pipe_mode[p] = PIPE_FIXED;
    endtask

    task automatic wait_for_axi_edge();
        // at a falling core_clk edge with cfg_clk low, the next rising edge is a cfg_clk edge
        while (cfg_clk !== 1'b0) begin
            cycles(1);
        end
    endtask

    // AXI master
    task automatic write_channel(bit [11:0] addr, bit [31:0] data, output axi_result_t result);
        int start_aw;
        int start_w;
        int start_b;
        int start_cfg_resets;
        int waited;
        bit aw_done;
        bit w_done;
        result.dropped = 0;
        result.resp = OKAY;
        start_aw = aw_count;
        start_w = w_count;
        start_cfg_resets = cfg_resets_seen;
        write_addr_presented = addr;
        write_data_presented = data;
        master_awaddr = addr;
        master_awprot = 3'($urandom);
        master_wdata = data;
        master_wstrb = 4'($urandom);
        master_awvalid = 1;
        master_wvalid = 1;
        aw_done = 0;
        w_done = 0;
        waited = 0;
        while (!(aw_done && w_done)) begin
            cycles(1);
            waited++;
            if (aw_count != start_aw) begin
                aw_done = 1;
                master_awvalid = 0;
            end
            if (w_count != start_w) begin
                w_done = 1;
                master_wvalid = 0;
            end
            if (waited > 400) begin
                fail($sformatf("write to %03h not accepted", addr));
                master_awvalid = 0;
                master_wvalid = 0;
                result.dropped = 1;
                return;
            end
        end
        if (aw_edge != w_edge) begin
            fail($sformatf("write to %03h: AW accepted at cycle %0d and W at %0d", addr, aw_edge, w_edge));
        end
        result.request_edge = aw_edge;
        start_b = b_count;

        // a cfg reset that asserts at the accept edge drops this write too
        start_cfg_resets = cfg_resets_seen - ((cfg_reset_start_edge == aw_edge) ? 1 : 0);
        waited = 0;
        while (b_count == start_b) begin
            cycles(1);
            waited++;
            if (cfg_resets_seen != start_cfg_resets && b_count == start_b) begin
                result.dropped = 1;
                settle_command();
                return;
            end
            if (waited > 400) begin
                fail($sformatf("no B response for write to %03h", addr));
                result.dropped = 1;
                return;
            end
        end
        result.resp = last_bresp;
        result.done_edge = b_edge;
        if (result.resp == OKAY && addr >= 12'h020 && addr <= 12'h03C) begin
            staged[addr] = data;
        end
    endtask

    task automatic read_channel(bit [11:0] addr, output axi_result_t result);
        int start_ar;
        int start_r;
        int start_cfg_resets;
        int waited;
        result.dropped = 0;
        result.resp = OKAY;
        result.data = '0;
        start_ar = ar_count;
        start_r = r_count;
        start_cfg_resets = cfg_resets_seen;
        master_araddr = addr;
        master_arprot = 3'($urandom);
        master_arvalid = 1;
        waited = 0;
        while (ar_count == start_ar) begin
            cycles(1);
            waited++;
            if (waited > 400) begin
                fail($sformatf("read of %03h not accepted", addr));
                master_arvalid = 0;
                result.dropped = 1;
                return;
            end
        end
        master_arvalid = 0;
        result.request_edge = ar_edge;
        start_cfg_resets = cfg_resets_seen - ((cfg_reset_start_edge == ar_edge) ? 1 : 0);
        waited = 0;
        while (r_count == start_r) begin
            cycles(1);
            waited++;
            if (cfg_resets_seen != start_cfg_resets && r_count == start_r) begin
                result.dropped = 1;
                return;
            end
            if (waited > 400) begin
                fail($sformatf("no R response for read of %03h", addr));
                result.dropped = 1;
                return;
            end
        end
        result.resp = last_rresp;
        result.data = last_rdata;
        result.done_edge = r_edge;
    endtask

    // One process per channel runs the handshakes, and callers queue behind it.
    bit          write_busy;
    int          write_request_id;
    int          write_served_id;
    bit [11:0]   write_request_addr;
    bit [31:0]   write_request_data;
    axi_result_t write_response;
    event        write_kick;
    bit          read_busy;
    int          read_request_id;
    int          read_served_id;
    bit [11:0]   read_request_addr;
    axi_result_t read_response;
    event        read_kick;

    initial begin
        forever begin
            @(write_kick);
            write_channel(write_request_addr, write_request_data, write_response);
            write_served_id = write_request_id;
        end
    end

    initial begin
        forever begin
            @(read_kick);
            read_channel(read_request_addr, read_response);
            read_served_id = read_request_id;
        end
    end

    task automatic axi_write(bit [11:0] addr, bit [31:0] data, output axi_result_t result);
        while (write_busy) begin
            cycles(1);
        end
        write_busy = 1;
        write_request_addr = addr;
        write_request_data = data;
        write_request_id++;
        -> write_kick;
        while (write_served_id != write_request_id) begin
            cycles(1);
        end
        result = write_response;
        write_busy = 0;
    endtask

    task automatic axi_read(bit [11:0] addr, output axi_result_t result);
        while (read_busy) begin
            cycles(1);
        end
        read_busy = 1;
        read_request_addr = addr;
        read_request_id++;
        -> read_kick;
        while (read_served_id != read_request_id) begin
            cycles(1);
        end
        result = read_response;
        read_busy = 0;
    endtask

    task automatic write_ok(bit [11:0] addr, bit [31:0] data);
        axi_result_t r;
        axi_write(addr, data, r);
        if (!r.dropped && r.resp != OKAY) begin
            fail($sformatf("write of %08h to %03h answered %b", data, addr, r.resp));
        end
    endtask

    task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
        axi_result_t r;
        axi_read(addr, r);
        if (r.dropped) begin
            return;
        end
        if (r.resp != OKAY) begin
            fail($sformatf("read of %s (%03h) answered %b", what, addr, r.resp));
        end else if (r.data !== expected) begin
            fail($sformatf("read of %s (%03h) gave %08h, expected %08h", what, addr, r.data, expected));
        end
    endtask

    task automatic read_value(bit [11:0] addr, output bit [31:0] value);
        axi_result_t r;
        axi_read(addr, r);
        if (!r.dropped && r.resp != OKAY) begin
            fail($sformatf("read of %03h answered %b", addr, r.resp));
        end
        value = r.data;
    endtask

    // Table commands
    // the half bit of a row write is ignored, so it is set at random
    function automatic bit [31:0] row_command(int bank, int row);
        return {7'b0, 1'b0, 7'b0, 1'($urandom), 3'b0, 5'(bank), 8'(row)};
    endfunction

    function automatic bit [31:0] read_command(int bank, int row, int half);
        return {7'b0, 1'b1, 7'b0, 1'(half), 3'b0, 5'(bank), 8'(row)};
    endfunction

    task automatic stage_row(bit [56:0] data0, bit [56:0] data1, bit [31:0] inject);
        write_ok(ADDR_WDATA0_LO, data0[31:0]);
        write_ok(ADDR_WDATA0_HI, {7'b0, data0[56:32]});
        write_ok(ADDR_WDATA1_LO, data1[31:0]);
        write_ok(ADDR_WDATA1_HI, {7'b0, data1[56:32]});
        write_ok(ADDR_INJECT, inject);
    endtask

    task automatic write_row(int bank, int row, bit [56:0] data0, bit [56:0] data1, bit [31:0] inject,
                             output axi_result_t result);
        stage_row(data0, data1, inject);
        axi_write(ADDR_COMMAND, row_command(bank, row), result);
    endtask

    task automatic write_row_ok(int bank, int row, bit [56:0] data0, bit [56:0] data1, bit [31:0] inject);
        axi_result_t r;
        write_row(bank, row, data0, data1, inject, r);
        if (!r.dropped && r.resp != OKAY) begin
            fail($sformatf("row write bank %0d row %0d answered %b", bank, row, r.resp));
        end
    endtask

    function automatic bit [56:0] random_data();
        return {25'($urandom), 32'($urandom)};
    endfunction

    // Entry read through the table port, checked against the model
    task automatic read_entry_check(int bank, int row, int half);
        axi_result_t command;
        axi_result_t low;
        axi_result_t high;
        axi_result_t status;
        int verdict;
        decoded_t expected;
        bit flags_agree;
        bit [56:0] data;
        axi_write(ADDR_COMMAND, read_command(bank, row, half), command);
        if (command.dropped) begin
            return;
        end
        if (command.resp != OKAY) begin
            fail($sformatf("entry read bank %0d row %0d half %0d answered %b", bank, row, half, command.resp));
            return;
        end
        axi_read(ADDR_RDATA_LO, low);
        axi_read(ADDR_RDATA_HI, high);
        axi_read(ADDR_STATUS, status);
        if (high.data[31:25] != 0 || status.data[31:2] != 0) begin
            fail("unused read-back bits not zero");
        end
        data = {high.data[24:0], low.data};
        verdict = model.check_read(bank * ENTRIES_PER_BANK + row * 2 + half, command.request_edge,
                                   command.done_edge, data, status.data[1], expected, flags_agree);
        if (verdict == 0) begin
            fail($sformatf("entry read bank %0d row %0d half %0d: data %0h status %b, expected %0h uncorrectable %b",
                           bank, row, half, data, status.data[1:0], expected.data, expected.uncorrectable));
        end else if (verdict == 1 && flags_agree && status.data[0] != expected.corrected) begin
            fail($sformatf("entry read bank %0d row %0d half %0d: corrected flag %b, expected %b",
                           bank, row, half, status.data[0], expected.corrected));
        end
    endtask

    // Counters
    task automatic clear_counters();
        write_ok(ADDR_CNT_CORRECTED, '1);
        write_ok(ADDR_CNT_UNCORRECTABLE, '1);
        write_ok(ADDR_CNT_HOLD, '1);
        write_ok(ADDR_CNT_WAIT, '1);
        write_ok(ADDR_CNT_RANGE, '1);
        cycles(4);
        expected_corrected = 0;
        expected_uncorrectable = 0;
        expected_range = 0;
        hold_cycles = 0;
        banks.clear_counts();
        counts_exact = 1;
    endtask

    function automatic bit [31:0] saturated(longint count);
        return (count > 65535) ? 32'd65535 : 32'(count);
    endfunction

    // Compares the counters with the bench's own counts; call only when quiet.
    task automatic check_counters(string where);
        if (!counts_exact) begin
            $display("%s: counters not compared, some results came from unknown entries", where);
            return;
        end
        read_expect(ADDR_CNT_CORRECTED, saturated(expected_corrected), {where, " CNT_CORRECTED"});
        read_expect(ADDR_CNT_UNCORRECTABLE, saturated(expected_uncorrectable), {where, " CNT_UNCORRECTABLE"});
        read_expect(ADDR_CNT_HOLD, saturated(hold_cycles), {where, " CNT_HOLD"});
        read_expect(ADDR_CNT_WAIT, saturated(banks.wait_events), {where, " CNT_WAIT"});
        read_expect(ADDR_CNT_RANGE, saturated(expected_range), {where, " CNT_RANGE"});
        if (hold_cycles != banks.hold_events) begin
            fail($sformatf("%s: %0d cycles with ready low, the bank service rules give %0d", where, hold_cycles,
                           banks.hold_events));
        end
    endtask

    // Resets
    // A pin low for RESET_PIN_CYCLES core cycles covers exactly RESET_CFG_CYCLES cfg edges
    // whatever its phase, so the synchronized reset lasts exactly its minimum.
    task automatic core_reset_pulse();
        core_rst_pin = 0;
        cycles(RESET_PIN_CYCLES);
        core_rst_pin = 1;
    endtask

    task automatic cfg_reset_pulse();
        cfg_rst_pin = 0;
        cycles(RESET_PIN_CYCLES);
        cfg_rst_pin = 1;
    endtask

    // Both resets, the cfg reset starting stagger cfg cycles after the core reset (or before
    // it, for a negative stagger).
    task automatic both_reset_pulse(int stagger);
        fork
            begin
                if (stagger < 0) begin
                    cycles(-2 * stagger);
                end
                core_reset_pulse();
            end
            begin
                if (stagger > 0) begin
                    cycles(2 * stagger);
                end
                cfg_reset_pulse();
            end
        join
    endtask

    // waits until both synchronized resets are released
    task automatic wait_reset_end();
        cycles(1);
        while (core_reset_now || cfg_reset_now || core_sync1 == 0 || cfg_sync1 == 0) begin
            cycles(1);
        end
    endtask

    function automatic row_t random_row(int bank);
        row_t r;
        r.bank = (bank < 0) ? $urandom_range(num_banks - 1) : bank;
        r.row = $urandom_range(255);
        return r;
    endfunction

    task automatic fill_rows(int count, int bank);
        for (int i = 0; i < count; i++) begin
            row_t r;
            bit repeated;
            do begin
                r = random_row(bank);
                repeated = 0;
                foreach (known_rows[j]) begin
                    if (known_rows[j].bank == r.bank && known_rows[j].row == r.row) begin
                        repeated = 1;
                    end
                end
            end while (repeated);
            write_row_ok(r.bank, r.row, random_data(), random_data(), 0);
            known_rows.push_back(r);
        end
    endtask

    function automatic void known_indexes(ref bit [12:0] indexes [$]);
        indexes.delete();
        foreach (known_rows[i]) begin
            indexes.push_back(model.index_of(known_rows[i].bank, known_rows[i].row, 0));
            indexes.push_back(model.index_of(known_rows[i].bank, known_rows[i].row, 1));
        end
    endfunction

    // Start-up
    task automatic initial_reset();
        core_rst_pin = 0;
        cfg_rst_pin = 0;
        master_awvalid = 0;
        master_wvalid = 0;
        master_arvalid = 0;
        master_bready = 1;
        master_rready = 1;
        master_awaddr = '0;
        master_awprot = '0;
        master_wdata = '0;
        master_wstrb = '0;
        master_araddr = '0;
        master_arprot = '0;

        // The synchronizers start unknown, so a reset is certain only from the second cfg
        // edge (core edge 3). The reset under test in this run lasts its minimum from there,
        // and the other one a cfg cycle longer.
        repeat (RESET_PIN_CYCLES) @(negedge core_clk);
        if (test_name != "cfg_reset") begin
            core_rst_pin = 1;
        end
        if (test_name != "core_reset") begin
            cfg_rst_pin = 1;
        end
        repeat (2) @(negedge core_clk);
        core_rst_pin = 1;
        cfg_rst_pin = 1;
        checking = 1;
        wait_reset_end();
    endtask

    task automatic read_parameters();
        bit [31:0] id;
        bit [31:0] params;
        model = new(16);
        read_value(ADDR_ID, id);
        read_value(ADDR_PARAMS, params);
        if (id != ID_VALUE) begin
            fail($sformatf("ID reads %08h", id));
        end
        num_banks = int'(params[4:0]);
        if (num_banks != 14 && num_banks != 16) begin
            fail($sformatf("PARAMS reads %08h, NUM_BANKS must be 14 or 16", params));
            finish_run();
        end
        if (params[31:16] != num_banks * 512 || params[15:5] != 0) begin
            fail($sformatf("PARAMS reads %08h", params));
        end
        model = new(num_banks);
        banks = new(num_banks);
        $display("NUM_BANKS %0d", num_banks);
    endtask

    // Sustained workload
    task automatic run_workload();
        real rate;
        fill_rows(4, -1);
        quiesce();
        clear_counters();
        for (int p = 0; p < PIPES; p++) begin
            pipe_mode[p] = PIPE_RANDOM;
            valid_percent[p] = 100;
        end
        cycles(200);
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        window_open = 1;
        cycles(8000);
        window_open = 0;
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
        quiesce();
        rate = real'(accepts_window) / real'(window_cycles);
        $display("FIGURE lookups_per_cycle %0.3f", rate);
        $display("FIGURE latency_cycles %0d", latency_max);
        read_expect(ADDR_CNT_HOLD, saturated(hold_cycles), "CNT_HOLD");
        read_expect(ADDR_CNT_RANGE, saturated(expected_range), "CNT_RANGE");
    endtask

    // One index repeated, first on one pipe, then on all four
    task automatic run_repeat_one();
        bit [12:0] index;
        longint accepts_before;
        fill_rows(1, -1);
        index = model.index_of(known_rows[0].bank, known_rows[0].row, $urandom_range(1));
        quiesce();
        clear_counters();
        ready_must_stay_high = 1;

        accepts_before = accepts_total;
        set_fixed(0, index, 100);
        cycles(1000);
        if (accepts_total - accepts_before < 999) begin
            fail($sformatf("one pipe repeating index %0h: %0d accepts in 1000 cycles",
                           index, accepts_total - accepts_before));
        end

        accepts_before = accepts_total;
        for (int p = 1; p < PIPES; p++) begin
            set_fixed(p, index, 100);
        end
        cycles(1000);
        if (accepts_total - accepts_before < 3996) begin
            fail($sformatf("four pipes repeating index %0h: %0d accepts in 1000 cycles",
                           index, accepts_total - accepts_before));
        end
        quiesce();
        ready_must_stay_high = 0;
        check_counters("repeat_one");
        read_expect(ADDR_CNT_WAIT, 0, "CNT_WAIT");
    endtask

    // Worst-case bank conflict
    // All pipes keep one bank busy with distinct entries while a row write for that bank
    // takes every reserved cycle it can, so that requests queue behind a table cycle.
    task automatic conflict_commands(int bank, int rows [$]);
        stage_row(random_data(), random_data(), 0);
        while (commands_running) begin
            axi_result_t r;
            int row;
            row = rows[$urandom_range(rows.size() - 1)];
            axi_write(ADDR_COMMAND, row_command(bank, row), r);
            if (!r.dropped && r.resp != OKAY) begin
                fail($sformatf("row write bank %0d row %0d answered %b", bank, row, r.resp));
            end
        end
    endtask

    task automatic conflict_traffic(int rounds);
        for (int i = 0; i < rounds; i++) begin
            for (int p = 0; p < PIPES; p++) begin
                valid_percent[p] = (i % 3 == 0) ? 100 : 60 + $urandom_range(40);
            end
            cycles(32 + $urandom_range(31));
        end
    endtask

    task automatic run_conflict();
        int rows [$];
        int conflict_bank;
        bit [12:0] indexes [$];
        conflict_bank = $urandom_range(num_banks - 1);
        fill_rows(8, conflict_bank);
        known_indexes(indexes);
        foreach (known_rows[i]) begin
            rows.push_back(known_rows[i].row);
        end
        quiesce();
        clear_counters();

        // distinct entries for every pipe, so nothing combines
        for (int p = 0; p < PIPES; p++) begin
            bit [12:0] mine [$];
            for (int i = 0; i < 4; i++) begin
                mine.push_back(indexes[4 * p + i]);
            end
            set_pool(p, mine, 100);
        end
        cycles(100);
        commands_running = 1;
        fork
            begin
                conflict_traffic(40);
                commands_running = 0;
            end
            conflict_commands(conflict_bank, rows);
        join
        quiesce();

        $display("conflict: bank %0d, %0d grants, longest wait %0d cycles", conflict_bank, banks.grants,
                 banks.longest_wait);
        $display("conflict: waits of 8, 9, 10, 11 and 12 cycles: %0d, %0d, %0d, %0d, %0d", banks.wait_histogram[8],
                 banks.wait_histogram[9], banks.wait_histogram[10], banks.wait_histogram[11], banks.wait_histogram[12]);
        if (banks.longest_wait > HOLD_LIMIT) begin
            fail($sformatf("a request waited %0d cycles for its bank", banks.longest_wait));
        end
        if (banks.wait_histogram[10] == 0) begin
            fail("no request waited 10 cycles behind a table cycle");
        end
        check_counters("conflict");
        if (banks.wait_events == 0) begin
            fail("no queue head waited under a bank conflict");
        end
        foreach (known_rows[i]) begin
            read_entry_check(known_rows[i].bank, known_rows[i].row, $urandom_range(1));
        end

        // every bank in turn, so that each pipe's queue in each bank fills up
        fill_rows_in_every_bank(4);
        bank_by_bank(48);

        // then all of them at random, so that each data slot changes hands between banks
        known_indexes(indexes);
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 100);
        end
        cycles(1500);
        quiesce();
        check_counters("conflict, bank by bank");
    endtask

    task automatic fill_rows_in_every_bank(int count);
        for (int b = 0; b < num_banks; b++) begin
            fill_rows(count, b);
        end
    endtask

    // All pipes on one bank at a time, two entries of their own and one shared by all, so
    // that combined and separate reads meet in every queue. The second pass runs at half
    // load, where arrivals often find their queue empty and meet other pipes' heads.
    task automatic bank_by_bank(int cycles_per_bank);
        for (int pass = 0; pass < 2; pass++) begin
            for (int b = 0; b < num_banks; b++) begin
                one_bank_busy(b, pass == 0 ? 100 : 35, pass == 0 ? cycles_per_bank : 2 * cycles_per_bank);
            end
        end
    endtask

    task automatic one_bank_busy(int b, int percent, int cycles_per_bank);
        bit [12:0] entries [$];
        foreach (known_rows[i]) begin
            if (known_rows[i].bank == b) begin
                entries.push_back(model.index_of(b, known_rows[i].row, 0));
                entries.push_back(model.index_of(b, known_rows[i].row, 1));
            end
        end
        for (int p = 0; p < PIPES; p++) begin
            bit [12:0] mine [$];
            mine = '{entries[(2 * p) % entries.size()], entries[(2 * p + 1) % entries.size()], entries[$]};
            set_pool(p, mine, percent);
        end
        cycles(cycles_per_bank);
    endtask

    // Row writes and entry reads during traffic
    task automatic run_table();
        bit [12:0] indexes [$];
        fill_rows(6, -1);
        known_indexes(indexes);
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 70);
        end
        cycles(50);
        for (int i = 0; i < 16; i++) begin
            row_t r;
            axi_result_t command;
            axi_result_t status;
            r = known_rows[$urandom_range(known_rows.size() - 1)];
            stage_row(random_data(), random_data(), 0);

            // a read while the command is pending is answered at once
            fork
                axi_write(ADDR_COMMAND, row_command(r.bank, r.row), command);
                begin
                    cycles(4);
                    axi_read(ADDR_STATUS, status);
                end
            join
            if (command.resp != OKAY) begin
                fail($sformatf("row write bank %0d row %0d answered %b", r.bank, r.row, command.resp));
            end
            if (status.done_edge < command.done_edge && status.done_edge - status.request_edge > 4) begin
                fail($sformatf("STATUS read during a pending command took %0d cycles",
                               status.done_edge - status.request_edge));
            end

            r = known_rows[$urandom_range(known_rows.size() - 1)];
            read_entry_check(r.bank, r.row, $urandom_range(1));
            cycles($urandom_range(20));
        end
        quiesce();
    endtask

    // Error injection
    task automatic run_ecc();
        ecc_case_t cases [$];
        ecc_case_t c;
        bit [12:0] indexes [$];
        int bit_a;
        int bit_b;

        bit_a = $urandom_range(56);
        c.inject = inject_word(1, 1, bit_a, 0, 0);
        c.what = "single data bit, entry 0";
        cases.push_back(c);
        c.inject = inject_word(2, 1, 57 + $urandom_range(6), 0, 0);
        c.what = "single check bit, entry 1";
        cases.push_back(c);
        bit_a = $urandom_range(56);
        bit_b = (bit_a + 1 + $urandom_range(55)) % 57;
        c.inject = inject_word(3, 0, bit_a, 1, bit_b);
        c.what = "single data bit B, both entries";
        cases.push_back(c);
        c.inject = inject_word(1, 1, bit_a, 1, bit_b);
        c.what = "two data bits, entry 0";
        cases.push_back(c);
        c.inject = inject_word(2, 1, $urandom_range(56), 1, 57 + $urandom_range(6));
        c.what = "data and check bit, entry 1";
        cases.push_back(c);
        c.inject = inject_word(3, 1, 57, 1, 63);
        c.what = "two check bits, both entries";
        cases.push_back(c);
        c.inject = inject_word(0, 1, 4, 1, 3);
        c.what = "enabled but no entry selected";
        cases.push_back(c);
        bit_a = $urandom_range(63);
        c.inject = inject_word(3, 1, bit_a, 1, bit_a);
        c.what = "two flips of one bit cancel";
        cases.push_back(c);

        foreach (cases[i]) begin
            row_t r;
            r.bank = $urandom_range(num_banks - 1);
            r.row = i;
            write_row_ok(r.bank, r.row, random_data(), random_data(), cases[i].inject);
            known_rows.push_back(r);
        end
        begin
            row_t r;
            r.bank = $urandom_range(num_banks - 1);
            r.row = 200;
            write_row_ok(r.bank, r.row, '0, '1, 0);
            known_rows.push_back(r);
        end

        // each codeword bit alone in entry 0, and with its neighbour in entry 1
        stage_row(random_data(), random_data(), 0);
        for (int k = 0; k < 128; k++) begin
            row_t r;
            axi_result_t command;
            r.bank = k % num_banks;
            r.row = 16 + k;
            if (k < 64) begin
                write_ok(ADDR_INJECT, inject_word(1, 1, k, 0, 0));
            end else begin
                write_ok(ADDR_INJECT, inject_word(2, 1, k - 64, 1, (k - 63) % 64));
            end
            axi_write(ADDR_COMMAND, row_command(r.bank, r.row), command);
            if (command.resp != OKAY) begin
                fail($sformatf("row write bank %0d row %0d answered %b", r.bank, r.row, command.resp));
            end
            known_rows.push_back(r);
        end
        write_ok(ADDR_INJECT, 0);
        quiesce();
        clear_counters();

        // every entry on every pipe, in different orders
        known_indexes(indexes);
        for (int p = 0; p < PIPES; p++) begin
            bit [12:0] order [$];
            order = indexes;
            order.shuffle();
            script[p] = order;
            pipe_mode[p] = PIPE_SCRIPT;
        end
        wait_scripts();
        quiesce();
        check_counters("ecc");

        foreach (known_rows[i]) begin
            read_entry_check(known_rows[i].bank, known_rows[i].row, 0);
            read_entry_check(known_rows[i].bank, known_rows[i].row, 1);
        end
        if (expected_corrected == 0 || expected_uncorrectable == 0) begin
            fail("error injection produced no corrected or no uncorrectable result");
        end
    endtask

    // Reset sweeps against a table command
    task automatic reset_by_kind(reset_kind_t kind);
        case (kind)
            RESET_CORE: core_reset_pulse();
            RESET_CFG: cfg_reset_pulse();
            default: both_reset_pulse(0);
        endcase
    endtask

    // Waits for a core_clk edge at a given distance from the reserved-slot phase, which
    // restarts with every core reset.
    task automatic align_phase(int phase);
        wait_for_axi_edge();
        while ((edge_count - core_reset_end_edge) % 32 != phase && (edge_count - core_reset_end_edge) % 32 != phase + 1) begin
            cycles(1);
            wait_for_axi_edge();
        end
    endtask

    int sweep_okay;
    int sweep_error;
    int sweep_dropped;

    // One row write, with the synchronized reset asserting offset cfg cycles after the edge
    // that accepts the COMMAND write (offset 0: at that very edge), or no reset for a
    // negative offset. The pin falls as the write is presented, or offset cfg cycles later,
    // and the accept and the reset take the same two cfg edges from there.
    task automatic command_under_reset(reset_kind_t kind, int offset, int phase, row_t target, output int duration);
        axi_result_t command;
        int start_core_resets;
        int start_cfg_resets;
        longint reset_edge;
        stage_row(random_data(), random_data(), 0);
        align_phase(phase);
        start_core_resets = core_resets_seen;
        start_cfg_resets = cfg_resets_seen;
        fork
            axi_write(ADDR_COMMAND, row_command(target.bank, target.row), command);
            begin
                if (offset >= 0) begin
                    cycles(2 * offset);
                    reset_by_kind(kind);
                end
            end
        join
        duration = int'(command.done_edge - command.request_edge);
        reset_edge = (kind == RESET_CFG) ? cfg_reset_start_edge : core_reset_start_edge;
        if (offset >= 0 && reset_edge != command.request_edge + 2 * offset) begin
            fail($sformatf("sweep: reset asserted at cycle %0d, COMMAND accepted at %0d, offset %0d",
                           reset_edge, command.request_edge, offset));
        end
        if (command.dropped) begin
            sweep_dropped++;
        end else if (command.resp == OKAY) begin
            sweep_okay++;
        end else begin
            sweep_error++;
        end

        if (offset == 0) begin
            // a COMMAND taken at the edge where the reset asserts is never run
            if (kind == RESET_CORE && (command.dropped || command.resp != SLVERR)) begin
                fail($sformatf("COMMAND accepted as the core reset asserts at cycle %0d: %s", reset_edge,
                               command.dropped ? "no response" : $sformatf("response %b", command.resp)));
            end
            if (kind != RESET_CORE && !command.dropped) begin
                fail($sformatf("COMMAND accepted as the cfg reset asserts at cycle %0d: response %b",
                               reset_edge, command.resp));
            end
        end else if (kind == RESET_CFG || kind == RESET_BOTH) begin
            if (!command.dropped && command.resp != OKAY) begin
                fail($sformatf("cfg reset %0d cfg cycles into a command: response %b", offset, command.resp));
            end
        end
        if (kind != RESET_CFG && core_resets_seen != start_core_resets && !command.dropped) begin
            // an OKAY means the command finished before R; a cut command answers within a
            // cfg cycle of the cfg side seeing the reset
            if (command.resp == OKAY && command.done_edge > core_reset_start_edge + 2) begin
                fail($sformatf("OKAY at cycle %0d for a command pending when the core reset asserted at %0d",
                               command.done_edge, core_reset_start_edge));
            end
            if (command.done_edge > core_reset_start_edge + 4 && command.done_edge < core_reset_end_edge + 40) begin
                fail($sformatf("command ended %b at cycle %0d, core reset asserted at cycle %0d",
                               command.resp, command.done_edge, core_reset_start_edge));
            end
        end else if (offset < 0 && (command.dropped || command.resp != OKAY)) begin
            fail($sformatf("command answered %b", command.resp));
        end
        wait_reset_end();
        if (offset == 0) begin
            read_entry_check(target.bank, target.row, 0);
            read_entry_check(target.bank, target.row, 1);
        end
    endtask

    // The reset asserts once in every cfg cycle of a row write, from its accept to its response.
    task automatic reset_sweep(reset_kind_t kind, int phase, row_t target);
        int duration;
        int last;
        sweep_okay = 0;
        sweep_error = 0;
        sweep_dropped = 0;
        command_under_reset(kind, -1, phase, target, duration);
        last = duration / 2 + 2;
        $display("reset sweep %s: command takes %0d cycles at phase %0d", kind.name(), duration, phase);
        for (int offset = 0; offset <= last; offset++) begin
            int ignored;
            command_under_reset(kind, offset, phase, target, ignored);
        end
        $display("reset sweep %s: %0d commands ended OKAY, %0d SLVERR, %0d without a response",
                 kind.name(), sweep_okay - 1, sweep_error, sweep_dropped);
        if (kind == RESET_CORE && sweep_error == 0) begin
            fail("no command was cut off by the core reset sweep");
        end
        if (kind != RESET_CORE && sweep_dropped == 0) begin
            fail("no command was dropped by the cfg reset sweep");
        end
        if (sweep_okay < 2) begin
            fail("no command of the sweep finished before its reset");
        end
    endtask

    // Staging registers, INJECT and COMMAND as left by a cfg reset
    task automatic check_cfg_cleared();
        read_expect(ADDR_WDATA0_LO, 0, "WDATA0_LO after cfg reset");
        read_expect(ADDR_WDATA0_HI, 0, "WDATA0_HI after cfg reset");
        read_expect(ADDR_WDATA1_LO, 0, "WDATA1_LO after cfg reset");
        read_expect(ADDR_WDATA1_HI, 0, "WDATA1_HI after cfg reset");
        read_expect(ADDR_INJECT, 0, "INJECT after cfg reset");
        read_expect(ADDR_COMMAND, 0, "COMMAND after cfg reset");
        read_expect(ADDR_RDATA_LO, 0, "RDATA_LO after cfg reset");
        read_expect(ADDR_RDATA_HI, 0, "RDATA_HI after cfg reset");
        read_expect(ADDR_STATUS, 0, "STATUS after cfg reset");
    endtask

    // A write and a read, offered while the reset is asserted or in the first cycle after it
    // ends at cfg edge E, are both accepted at the second cfg edge after E.
    task automatic access_after_reset(reset_kind_t kind, int stagger, bit during);
        axi_result_t w;
        axi_result_t r;
        longint end_edge;
        bit [31:0] value;
        value = $urandom;
        fork
            if (kind == RESET_BOTH) begin
                both_reset_pulse(stagger);
            end else begin
                reset_by_kind(kind);
            end
            begin
                if (during) begin
                    cycles(RESET_PIN_CYCLES);
                end else begin
                    cycles(2);
                    while (core_reset_now || cfg_reset_now || !core_sync1 || !cfg_sync1
                           || (edge_count != core_reset_end_edge && edge_count != cfg_reset_end_edge)) begin
                        cycles(1);
                    end
                end
                fork
                    axi_write(ADDR_WDATA0_LO, value, w);
                    axi_read(ADDR_ID, r);
                join
            end
        join
        end_edge = 0;
        if (kind != RESET_CFG) begin
            end_edge = core_reset_end_edge;
        end
        if (kind != RESET_CORE && cfg_reset_end_edge > end_edge) begin
            end_edge = cfg_reset_end_edge;
        end
        if (w.request_edge != end_edge + 4 || r.request_edge != end_edge + 4) begin
            fail($sformatf("%s reset ended at cycle %0d: write taken at %0d, read at %0d, expected at %0d",
                           kind.name(), end_edge, w.request_edge, r.request_edge, end_edge + 4));
        end
        if (w.dropped || r.dropped || w.resp != OKAY || r.resp != OKAY || r.data != ID_VALUE) begin
            fail("access after reset answered wrongly");
        end
        read_expect(ADDR_WDATA0_LO, value, "WDATA0_LO written after reset");
    endtask

    // A row write offered during the reset is taken at the second cfg edge after it ends,
    // and runs.
    task automatic command_after_reset(reset_kind_t kind, row_t target);
        axi_result_t command;
        longint end_edge;
        stage_row(random_data(), random_data(), 0);
        fork
            reset_by_kind(kind);
            begin
                cycles(RESET_PIN_CYCLES);
                axi_write(ADDR_COMMAND, row_command(target.bank, target.row), command);
            end
        join
        end_edge = (kind == RESET_CFG) ? cfg_reset_end_edge : core_reset_end_edge;
        if (kind == RESET_BOTH && cfg_reset_end_edge > end_edge) begin
            end_edge = cfg_reset_end_edge;
        end
        if (command.request_edge != end_edge + 4 || command.dropped || command.resp != OKAY) begin
            fail($sformatf("COMMAND offered in the %s reset that ended at cycle %0d: taken at %0d, response %b",
                           kind.name(), end_edge, command.request_edge, command.resp));
        end
        read_entry_check(target.bank, target.row, 0);
        read_entry_check(target.bank, target.row, 1);
    endtask

    // Every pipe presents a lookup in the first cycle after the core reset ends.
    task automatic lookups_after_core_reset(bit [12:0] indexes [$]);
        longint end_edge;
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 100);
        end
        cycles(40);
        core_reset_pulse();
        wait_reset_end();
        end_edge = core_reset_end_edge;
        cycles(2);
        for (int p = 0; p < PIPES; p++) begin
            bit found;
            found = 0;
            for (int i = 0; i < outstanding[p].size(); i++) begin
                if (outstanding[p][i].accept_edge == end_edge + 1) begin
                    found = 1;
                end
            end
            if (!found) begin
                fail($sformatf("pipe %0d: no accept at the first edge after the core reset", p));
            end
        end
    endtask

    task automatic setup_reset_rows(ref bit [12:0] indexes [$], output row_t target);
        row_t zero;
        zero.bank = 0;
        zero.row = 0;
        write_row_ok(0, 0, random_data() | 1, random_data() | 1, 0);
        known_rows.push_back(zero);
        fill_rows(3, -1);
        target = known_rows[$];
        known_indexes(indexes);
    endtask

    task automatic run_core_reset();
        bit [12:0] indexes [$];
        row_t target;
        bit [31:0] rdata_low;
        bit [31:0] rdata_high;
        bit [31:0] status;
        bit [31:0] value;
        setup_reset_rows(indexes, target);

        // counters cleared, read-back registers and staging kept
        write_row_ok(target.bank, 255, random_data(), random_data(), inject_word(1, 1, 9, 0, 0));
        read_entry_check(target.bank, 255, 0);
        set_fixed(0, model.index_of(target.bank, 255, 0), 100);
        cycles(20);
        quiesce();
        read_value(ADDR_CNT_CORRECTED, value);
        if (value == 0) begin
            fail("CNT_CORRECTED did not count");
        end
        read_value(ADDR_RDATA_LO, rdata_low);
        read_value(ADDR_RDATA_HI, rdata_high);
        read_value(ADDR_STATUS, status);
        stage_row(random_data(), random_data(), 32'h0001_0605);
        core_reset_pulse();
        wait_reset_end();
        read_expect(ADDR_CNT_CORRECTED, 0, "CNT_CORRECTED after core reset");
        read_expect(ADDR_CNT_HOLD, 0, "CNT_HOLD after core reset");
        read_expect(ADDR_CNT_WAIT, 0, "CNT_WAIT after core reset");
        read_expect(ADDR_RDATA_LO, rdata_low, "RDATA_LO after core reset");
        read_expect(ADDR_RDATA_HI, rdata_high, "RDATA_HI after core reset");
        read_expect(ADDR_STATUS, status, "STATUS after core reset");
        read_expect(ADDR_INJECT, 32'h0001_0605, "INJECT after core reset");
        read_expect(ADDR_WDATA0_LO, staged[ADDR_WDATA0_LO], "WDATA0_LO after core reset");
        write_ok(ADDR_INJECT, 0);

        // mid-traffic, with a lookup and an AXI access in the first cycle after
        lookups_after_core_reset(indexes);
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 80);
        end
        access_after_reset(RESET_CORE, 0, 1);
        access_after_reset(RESET_CORE, 0, 0);
        command_after_reset(RESET_CORE, target);

        // mid-command
        reset_sweep(RESET_CORE, 20, target);
        reset_sweep(RESET_CORE, 4, target);
        quiesce();
        foreach (known_rows[i]) begin
            read_entry_check(known_rows[i].bank, known_rows[i].row, 0);
        end
    endtask

    task automatic run_cfg_reset();
        bit [12:0] indexes [$];
        row_t target;
        setup_reset_rows(indexes, target);
        write_row_ok(target.bank, 254, random_data(), random_data(), inject_word(2, 1, 60, 1, 10));
        begin
            row_t extra;
            extra.bank = target.bank;
            extra.row = 254;
            known_rows.push_back(extra);
        end
        known_indexes(indexes);
        read_entry_check(target.bank, 254, 1);
        quiesce();
        clear_counters();

        // lookups go on, staging and read-back are cleared
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 80);
        end
        stage_row(random_data(), random_data(), 32'h0002_4A0B);
        write_ok(ADDR_COMMAND, read_command(target.bank, 254, 1));
        stage_row(random_data(), random_data(), 32'h0003_7F7F);
        cfg_reset_pulse();
        wait_reset_end();
        check_cfg_cleared();
        access_after_reset(RESET_CFG, 0, 1);
        access_after_reset(RESET_CFG, 0, 0);
        command_after_reset(RESET_CFG, target);

        // mid-command
        reset_sweep(RESET_CFG, 20, target);
        reset_sweep(RESET_CFG, 4, target);
        quiesce();
        check_counters("cfg_reset");
        foreach (known_rows[i]) begin
            read_entry_check(known_rows[i].bank, known_rows[i].row, 1);
        end
    endtask

    task automatic run_both_resets();
        bit [12:0] indexes [$];
        row_t target;
        setup_reset_rows(indexes, target);
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, indexes, 80);
        end
        stage_row(random_data(), random_data(), 32'h0001_0101);
        both_reset_pulse(0);
        wait_reset_end();
        check_cfg_cleared();

        // together and overlapping
        for (int stagger = -2; stagger <= 2; stagger++) begin
            access_after_reset(RESET_BOTH, stagger, 1);
            access_after_reset(RESET_BOTH, stagger, 0);
        end
        command_after_reset(RESET_BOTH, target);
        reset_sweep(RESET_BOTH, 20, target);
        reset_sweep(RESET_BOTH, 4, target);
        quiesce();
        foreach (known_rows[i]) begin
            read_entry_check(known_rows[i].bank, known_rows[i].row, 0);
        end
    endtask

    // Top indexes at 16 banks
    // The indexes from 0x1C00 up are out of range at 14 banks but ordinary entries at 16, in
    // rows 224 to 255 of every bank. Each of their rows gets data of its own, so that an index
    // that reaches a wrong row or bank, or is taken as out of range, returns other data.
    task automatic top_indexes();
        row_t rows [$];
        bit [12:0] indexes [$];
        bit row_seen [int];
        longint checked_before;
        longint unknown_before;
        for (int i = 'h1C00; i <= 'h1FFF; i++) begin
            int e;
            e = model.entry_of(13'(i));
            if (e < 0) begin
                fail($sformatf("index %0h is out of range with %0d banks", i, num_banks));
                continue;
            end
            if (!row_seen.exists(e / 2)) begin
                row_t r;
                r.bank = e / ENTRIES_PER_BANK;
                r.row = (e % ENTRIES_PER_BANK) / 2;
                row_seen[e / 2] = 1;
                rows.push_back(r);
            end
            indexes.push_back(13'(i));
        end
        if (rows.size() != 512) begin
            fail($sformatf("indexes 1c00 to 1fff lie in %0d rows, expected 512", rows.size()));
        end
        foreach (rows[i]) begin
            write_row_ok(rows[i].bank, rows[i].row, random_data(), random_data(), 0);
        end

        // every top index on every pipe, in different orders
        checked_before = results_checked;
        unknown_before = results_unknown;
        for (int p = 0; p < PIPES; p++) begin
            bit [12:0] order [$];
            order = indexes;
            order.shuffle();
            script[p] = order;
            pipe_mode[p] = PIPE_SCRIPT;
        end
        wait_scripts();
        quiesce();
        if (results_checked - checked_before != PIPES * indexes.size() || results_unknown != unknown_before) begin
            fail($sformatf("top indexes: %0d results checked and %0d from unknown entries, expected %0d and 0",
                           results_checked - checked_before, results_unknown - unknown_before,
                           PIPES * indexes.size()));
        end
        $display("saturate: %0d rows written, %0d lookups of indexes 1c00 to 1fff checked", rows.size(),
                 results_checked - checked_before);
        check_counters("saturate, top indexes");
        read_expect(ADDR_CNT_RANGE, 0, "CNT_RANGE after the top indexes");
    endtask

    // Counter saturation with four counts a cycle
    task automatic run_saturate();
        row_t r;
        bit [12:0] corrected_index;
        bit [12:0] uncorrectable_index;
        r.bank = $urandom_range(num_banks - 1);
        r.row = $urandom_range(255);
        write_row_ok(r.bank, r.row, random_data(), random_data(),
                     inject_word(1, 1, $urandom_range(63), 0, 0));
        corrected_index = model.index_of(r.bank, r.row, 0);
        r.row = (r.row + 1) % 256;
        write_row_ok(r.bank, r.row, random_data(), random_data(),
                     inject_word(2, 1, 40, 1, 20));
        uncorrectable_index = model.index_of(r.bank, r.row, 1);
        quiesce();
        clear_counters();

        // 2,002 counts first, so that a later step of four lands past 0xFFFF
        set_fixed(0, corrected_index, 100);
        set_fixed(1, corrected_index, 100);
        cycles(1001);
        quiesce();
        check_counters("saturate, 2002 counts");

        for (int p = 0; p < PIPES; p++) begin
            set_fixed(p, corrected_index, 100);
        end
        cycles(15900);
        quiesce();
        check_counters("saturate, corrected");

        for (int p = 0; p < PIPES; p++) begin
            set_fixed(p, uncorrectable_index, 100);
        end
        cycles(16400);
        quiesce();
        check_counters("saturate, uncorrectable");

        if (num_banks == 14) begin
            for (int p = 0; p < PIPES; p++) begin
                set_fixed(p, 13'h1C00 + 13'($urandom_range(1023)), 100);
            end
            cycles(16400);
            quiesce();
            check_counters("saturate, range");
        end else begin
            top_indexes();
        end

        // a write clears only its own counter
        write_ok(ADDR_CNT_CORRECTED, 0);
        cycles(4);
        read_expect(ADDR_CNT_CORRECTED, 0, "CNT_CORRECTED after clear");
        read_expect(ADDR_CNT_UNCORRECTABLE, 65535, "CNT_UNCORRECTABLE after clearing CNT_CORRECTED");
    endtask

    // Register access errors
    task automatic run_axi_errors();
        bit [11:0] unmapped [$];
        bit [11:0] read_only [$];
        bit [31:0] saved [bit [11:0]];
        bit [11:0] rw [$];
        row_t zero;
        axi_result_t r;

        zero.bank = 0;
        zero.row = 0;
        write_row_ok(0, 0, random_data(), random_data(), 0);
        known_rows.push_back(zero);
        read_entry_check(0, 0, 1);

        unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h048,
                     12'h04C, 12'h064, 12'h068, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
                     12'h001, 12'h012, 12'h023, 12'h052, 12'h410};
        read_only = '{ADDR_ID, ADDR_PARAMS, ADDR_STATUS, ADDR_RDATA_LO, ADDR_RDATA_HI};
        rw = '{ADDR_WDATA0_LO, ADDR_WDATA0_HI, ADDR_WDATA1_LO, ADDR_WDATA1_HI, ADDR_INJECT, ADDR_COMMAND};

        // writable bits
        write_ok(ADDR_WDATA0_LO, '1);
        read_expect(ADDR_WDATA0_LO, 32'hFFFF_FFFF, "WDATA0_LO mask");
        write_ok(ADDR_WDATA0_HI, '1);
        read_expect(ADDR_WDATA0_HI, 32'h01FF_FFFF, "WDATA0_HI mask");
        write_ok(ADDR_WDATA1_LO, '1);
        read_expect(ADDR_WDATA1_LO, 32'hFFFF_FFFF, "WDATA1_LO mask");
        write_ok(ADDR_WDATA1_HI, '1);
        read_expect(ADDR_WDATA1_HI, 32'h01FF_FFFF, "WDATA1_HI mask");
        write_ok(ADDR_INJECT, '1);
        read_expect(ADDR_INJECT, 32'h0003_7F7F, "INJECT mask");
        write_ok(ADDR_INJECT, 0);
        write_ok(ADDR_COMMAND, read_command(0, 0, 1) | 32'hFEFE_E000);
        read_expect(ADDR_COMMAND, read_command(0, 0, 1), "COMMAND mask");
        stage_row(random_data(), random_data(), 0);

        foreach (rw[i]) begin
            read_value(rw[i], saved[rw[i]]);
        end
        foreach (read_only[i]) begin
            read_value(read_only[i], saved[read_only[i]]);
        end

        // unmapped addresses
        foreach (unmapped[i]) begin
            axi_read(unmapped[i], r);
            if (r.resp != SLVERR || r.data != 0) begin
                fail($sformatf("read of unmapped %03h: response %b data %08h", unmapped[i], r.resp, r.data));
            end
            axi_write(unmapped[i], $urandom, r);
            if (r.resp != SLVERR) begin
                fail($sformatf("write to unmapped %03h: response %b", unmapped[i], r.resp));
            end
        end

        // read-only registers
        foreach (read_only[i]) begin
            axi_write(read_only[i], ~saved[read_only[i]], r);
            if (r.resp != SLVERR) begin
                fail($sformatf("write to read-only %03h: response %b", read_only[i], r.resp));
            end
        end
        foreach (rw[i]) begin
            read_expect(rw[i], saved[rw[i]], $sformatf("%03h after refused writes", rw[i]));
        end
        foreach (read_only[i]) begin
            read_expect(read_only[i], saved[read_only[i]], $sformatf("%03h after refused writes", read_only[i]));
        end

        // COMMAND naming a bank that does not exist; bank 16 would alias bank 0 in four bits
        for (int bank = num_banks; bank < 32; bank += (bank < 18) ? 1 : 5) begin
            axi_write(ADDR_COMMAND, row_command(bank, 0), r);
            if (r.resp != SLVERR) begin
                fail($sformatf("row write to bank %0d: response %b", bank, r.resp));
            end
            read_expect(ADDR_COMMAND, saved[ADDR_COMMAND], "COMMAND after a refused command");
            axi_write(ADDR_COMMAND, read_command(bank, 0, 0), r);
            if (r.resp != SLVERR) begin
                fail($sformatf("entry read of bank %0d: response %b", bank, r.resp));
            end
        end
        read_expect(ADDR_RDATA_LO, saved[ADDR_RDATA_LO], "RDATA_LO after refused reads");
        read_expect(ADDR_STATUS, saved[ADDR_STATUS], "STATUS after refused reads");
        set_fixed(0, model.index_of(0, 0, 0), 100);
        set_fixed(1, model.index_of(0, 0, 1), 100);
        cycles(10);
        quiesce();
        read_entry_check(0, 0, 0);

        // slow response handshakes and write channels in either order
        for (int i = 0; i < 12; i++) begin
            master_bready = 0;
            master_rready = 0;
            fork
                begin
                    axi_result_t w;
                    bit [31:0] value;
                    value = $urandom;
                    if (i % 3 == 0) begin
                        master_wdata = value;
                        master_wvalid = 1;
                        cycles($urandom_range(3));
                    end else if (i % 3 == 1) begin
                        master_awaddr = ADDR_WDATA1_LO;
                        master_awvalid = 1;
                        cycles($urandom_range(3));
                    end
                    axi_write(ADDR_WDATA1_LO, value, w);
                    saved[ADDR_WDATA1_LO] = value;
                end
                begin
                    axi_result_t rd;
                    axi_read(ADDR_ID, rd);
                    if (rd.data != ID_VALUE) begin
                        fail("ID read with a slow RREADY");
                    end
                end
                begin
                    cycles(2 + $urandom_range(8));
                    master_rready = 1;
                    cycles($urandom_range(8));
                    master_bready = 1;
                end
            join
            read_expect(ADDR_WDATA1_LO, saved[ADDR_WDATA1_LO], "WDATA1_LO with a slow BREADY");
        end
        master_bready = 1;
        master_rready = 1;
    endtask

    // Requests that meet on one entry, row or register
    task automatic run_hazards();
        row_t a;
        row_t b;
        bit [12:0] indexes [$];
        bit [12:0] same_bank [$];
        axi_result_t first;
        axi_result_t second;
        int start_aw;

        a.bank = $urandom_range(num_banks - 1);
        a.row = $urandom_range(127);
        b.bank = a.bank;
        b.row = a.row + 128;
        write_row_ok(a.bank, a.row, random_data(), random_data(), 0);
        write_row_ok(b.bank, b.row, random_data(), random_data(), 0);
        known_rows.push_back(a);
        known_rows.push_back(b);
        quiesce();
        clear_counters();

        // combining: all pipes on one entry, then pairs on two entries of one bank
        ready_must_stay_high = 1;
        for (int p = 0; p < PIPES; p++) begin
            set_fixed(p, model.index_of(a.bank, a.row, 0), 100);
        end
        cycles(200);
        quiesce();
        ready_must_stay_high = 0;
        check_counters("all pipes on one entry");
        for (int p = 0; p < PIPES; p++) begin
            set_fixed(p, model.index_of(p < 2 ? a.bank : b.bank, p < 2 ? a.row : b.row, 0), 100);
        end
        cycles(200);
        same_bank = '{model.index_of(a.bank, a.row, 0), model.index_of(a.bank, a.row, 1),
                      model.index_of(b.bank, b.row, 0), model.index_of(b.bank, b.row, 1)};
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, same_bank, 90);
        end
        cycles(600);
        quiesce();
        check_counters("entries of one bank");

        // row writes against lookups of the same row
        for (int p = 0; p < PIPES; p++) begin
            set_pool(p, same_bank, 100);
        end
        for (int i = 0; i < 6; i++) begin
            write_row_ok(a.bank, a.row, random_data(), random_data(), 0);
            read_entry_check(a.bank, a.row, $urandom_range(1));
        end

        // a second COMMAND waits for the first one's response
        stage_row(random_data(), random_data(), 0);
        start_aw = aw_count;
        fork
            axi_write(ADDR_COMMAND, row_command(b.bank, b.row), first);
            begin
                int second_aw;
                int second_b;
                while (aw_count == start_aw) begin
                    cycles(1);
                end
                cycles(1);
                second_aw = aw_count;
                write_addr_presented = ADDR_COMMAND;
                write_data_presented = row_command(a.bank, a.row);
                master_awaddr = ADDR_COMMAND;
                master_wdata = row_command(a.bank, a.row);
                master_awvalid = 1;
                master_wvalid = 1;
                while (aw_count == second_aw) begin
                    cycles(1);
                end
                master_awvalid = 0;
                master_wvalid = 0;
                second.request_edge = aw_edge;
                second_b = b_count;
                while (b_count == second_b) begin
                    cycles(1);
                end
                second.resp = last_bresp;
                second.done_edge = b_edge;
            end
        join
        if (first.resp != OKAY || second.resp != OKAY) begin
            fail("back-to-back COMMAND writes not answered OKAY");
        end
        if (second.request_edge <= first.done_edge) begin
            fail($sformatf("second COMMAND taken at cycle %0d, before the first one's response at %0d",
                           second.request_edge, first.done_edge));
        end
        read_entry_check(b.bank, b.row, 0);
        read_entry_check(a.bank, a.row, 1);
        quiesce();

        // out-of-range indexes among valid ones at 14 banks
        if (num_banks == 14) begin
            for (int p = 0; p < PIPES; p++) begin
                bit [12:0] mixed [$];
                mixed = same_bank;
                mixed.push_back(13'h1C00 + 13'($urandom_range(1023)));
                set_pool(p, mixed, 100);
            end
            cycles(300);
            quiesce();
        end

        // a late arrival against an older queue head, for every pair of pipes in every bank
        fill_rows_in_every_bank(3);
        quiesce();
        clear_counters();
        for (int b = 0; b < num_banks; b++) begin
            for (int p = 0; p < PIPES; p++) begin
                for (int q = p + 1; q < PIPES; q++) begin
                    arrival_meets_head(b, p, q, 0);
                    arrival_meets_head(b, p, q, 1);
                end
            end
        end
        for (int b = 0; b < num_banks; b++) begin
            for (int p = 0; p < PIPES - 1; p++) begin
                released_meets_head(b, p);
            end
        end
        quiesce();
        check_counters("arrival against a queue head");
    endtask

    // Pipe 3 gets its first two requests served back to back, so that its held third one
    // arrives at an empty queue, older than the queue head of pipe p. It must win.
    task automatic released_meets_head(int b, int p);
        bit [12:0] entries [$];
        int others [$];
        foreach (known_rows[i]) begin
            if (known_rows[i].bank == b) begin
                entries.push_back(model.index_of(b, known_rows[i].row, 0));
                entries.push_back(model.index_of(b, known_rows[i].row, 1));
            end
        end
        for (int r = 0; r < PIPES - 1; r++) begin
            if (r != p) begin
                others.push_back(r);
            end
        end
        cycles(1);
        send_now(others[0], entries[0]);
        send_now(others[1], entries[1]);
        send_now(3, entries[2]);
        cycles(1);
        send_now(3, entries[3]);
        cycles(1);
        send_now(3, entries[4]);
        cycles(1);
        send_now(p, entries[5]);
        cycles(10);
    endtask

    // Presents a request on an idle pipe in the coming cycle.
    task automatic send_now(int p, bit [12:0] index);
        req_valid[p] = 1'b1;
        req_index[13 * p +: 13] = index;
    endtask

    // Two other pipes make the request of pipe q wait one cycle, so that it is a queue head
    // when a younger request of pipe p arrives at an empty queue, naming the same entry or
    // another one. Pipe p then sends two more, the last of which is held only if p's first
    // request was served after q's.
    task automatic arrival_meets_head(int b, int p, int q, bit same);
        bit [12:0] entries [$];
        int others [$];
        foreach (known_rows[i]) begin
            if (known_rows[i].bank == b) begin
                entries.push_back(model.index_of(b, known_rows[i].row, 0));
                entries.push_back(model.index_of(b, known_rows[i].row, 1));
            end
        end
        for (int r = 0; r < PIPES; r++) begin
            if (r != p && r != q) begin
                others.push_back(r);
            end
        end
        cycles(1);
        send_now(others[0], entries[0]);
        send_now(others[1], entries[5]);
        cycles(1);
        send_now(q, entries[1]);
        cycles(1);
        send_now(p, same ? entries[1] : entries[2]);
        cycles(1);
        send_now(p, entries[3]);
        cycles(1);
        send_now(p, entries[4]);
        cycles(8);
    endtask


    // Counter clears in mid-traffic
    // A clear handshaken at edge h loses the events counted in cycles h and h + 1 and keeps
    // those from h + 2 on.
    function automatic longint events_from(ref int events [longint], input longint first);
        longint total;
        total = 0;
        foreach (events[c]) begin
            if (c >= first) begin
                total += events[c];
            end
        end
        return total;
    endfunction

    function automatic int events_at(int counter, longint cycle);
        case (counter)
            0: return corrected_at.exists(cycle) ? corrected_at[cycle] : 0;
            1: return uncorrectable_at.exists(cycle) ? uncorrectable_at[cycle] : 0;
            2: return hold_at.exists(cycle) ? hold_at[cycle] : 0;
            3: return wait_at.exists(cycle) ? wait_at[cycle] : 0;
            default: return range_at.exists(cycle) ? range_at[cycle] : 0;
        endcase
    endfunction

    task automatic run_counter_clear();
        row_t corrected_row;
        row_t bad_row;
        int busy_bank;
        bit [12:0] busy [$];
        bit [12:0] own [$];
        bit [12:0] mixed [$];
        bit [11:0] counters [5];
        longint clear_edge [5];
        longint expected [5];

        busy_bank = $urandom_range(num_banks - 1);
        fill_rows(8, busy_bank);
        known_indexes(busy);
        corrected_row.bank = (busy_bank + 1) % num_banks;
        corrected_row.row = 7;
        write_row_ok(corrected_row.bank, corrected_row.row, random_data(), random_data(), inject_word(3, 1, 12, 0, 0));
        bad_row.bank = corrected_row.bank;
        bad_row.row = 8;
        write_row_ok(bad_row.bank, bad_row.row, random_data(), random_data(), inject_word(3, 1, 3, 1, 30));
        write_ok(ADDR_INJECT, 0);
        mixed = '{model.index_of(corrected_row.bank, corrected_row.row, 0),
                  model.index_of(corrected_row.bank, corrected_row.row, 1),
                  model.index_of(bad_row.bank, bad_row.row, 0)};
        if (num_banks == 14) begin
            mixed.push_back(13'h1C00 + 13'($urandom_range(1023)));
            mixed.push_back(13'h1C00 + 13'($urandom_range(1023)));
        end
        quiesce();
        clear_counters();

        // three pipes keep one bank busy, the fourth brings ECC and range events
        // Each busy pipe gets entries of its own. Queue heads that name one entry are served by
        // one read, so with a shared pool a cycle could pass with no head left waiting or no
        // pipe holding, and the checks below need both in the two cycles after each clear.
        for (int p = 0; p < 3; p++) begin
            own.delete();
            for (int e = p; e < busy.size(); e += 3) begin
                own.push_back(busy[e]);
            end
            set_pool(p, own, 100);
        end
        set_pool(3, mixed, 100);
        event_log = 1;
        cycles(60);

        // For its own clear the fourth pipe sends only the kind that counter counts, for a
        // full latency before the handshake, so that every cycle around the window holds events.
        counters = '{ADDR_CNT_CORRECTED, ADDR_CNT_UNCORRECTABLE, ADDR_CNT_HOLD, ADDR_CNT_WAIT, ADDR_CNT_RANGE};
        foreach (counters[i]) begin
            axi_result_t r;
            case (i)
                0: set_fixed(3, mixed[0], 100);
                1: set_fixed(3, mixed[2], 100);
                4: set_fixed(3, mixed[mixed.size() - 1], 100);
                default: set_pool(3, mixed, 100);
            endcase
            cycles(LATENCY + 4 + $urandom_range(5));
            axi_write(counters[i], '1, r);
            clear_edge[i] = r.request_edge;
        end
        cycles(40);
        quiesce();
        event_log = 0;

        expected[0] = events_from(corrected_at, clear_edge[0] + 2);
        expected[1] = events_from(uncorrectable_at, clear_edge[1] + 2);
        expected[2] = events_from(hold_at, clear_edge[2] + 2);
        expected[3] = events_from(wait_at, clear_edge[3] + 2);
        expected[4] = events_from(range_at, clear_edge[4] + 2);
        if (!counts_exact) begin
            fail("counter clear: results came from unknown entries");
        end
        foreach (counters[i]) begin
            bit [31:0] value;
            string around;
            around = "";
            for (longint c = clear_edge[i] - 2; c <= clear_edge[i] + 3; c++) begin
                around = {around, $sformatf(" %0d", events_at(i, c))};
            end
            read_value(counters[i], value);
            $display("counter clear: %03h cleared at cycle %0d reads %0d, expected %0d, events counted in cycles %0d to %0d:%s",
                     counters[i], clear_edge[i], value, expected[i], clear_edge[i] - 2, clear_edge[i] + 3, around);
            if (value != expected[i]) begin
                fail($sformatf("counter %03h cleared at cycle %0d reads %0d, expected %0d (events counted in cycles %0d and %0d lost)",
                               counters[i], clear_edge[i], value, expected[i], clear_edge[i], clear_edge[i] + 1));
            end

            // a window shifted by one cycle shows only with events on both sides of its end
            if ((i != 4 || num_banks == 14) && (events_at(i, clear_edge[i] + 1) == 0 || events_at(i, clear_edge[i] + 2) == 0)) begin
                fail($sformatf("counter %03h cleared at cycle %0d: no events counted in cycle %0d or %0d",
                               counters[i], clear_edge[i], clear_edge[i] + 1, clear_edge[i] + 2));
            end
        end
    endtask

    // Each run is a process of its own, which keeps the generated code of any one small.
    event  run_start;
    bit    run_finished;
    bit    test_known;
    string run_names [] = '{"workload", "repeat_one", "conflict", "table", "ecc", "core_reset", "cfg_reset", "both_resets", "saturate", "axi_errors", "hazards", "counter_clear"};

    initial begin
        @(run_start);
        if (test_name == "workload") begin
            run_workload();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "repeat_one") begin
            run_repeat_one();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "conflict") begin
            run_conflict();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "table") begin
            run_table();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "ecc") begin
            run_ecc();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "core_reset") begin
            run_core_reset();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "cfg_reset") begin
            run_cfg_reset();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "both_resets") begin
            run_both_resets();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "saturate") begin
            run_saturate();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "axi_errors") begin
            run_axi_errors();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "hazards") begin
            run_hazards();
            run_finished = 1;
        end
    end

    initial begin
        @(run_start);
        if (test_name == "counter_clear") begin
            run_counter_clear();
            run_finished = 1;
        end
    end

    initial begin
        edge_count = 0;
        error_count = 0;
        checking = 0;
        latency_max = 0;
        counts_exact = 1;
        for (int p = 0; p < PIPES; p++) begin
            pipe_mode[p] = PIPE_OFF;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("max_errors=%d", max_errors)) begin
            max_errors = 10;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("test %s seed %0d", test_name, seed);

        initial_reset();
        read_parameters();

        test_known = 0;
        foreach (run_names[n]) begin
            if (run_names[n] == test_name) begin
                test_known = 1;
            end
        end
        if (!test_known) begin
            fail($sformatf("unknown test %s", test_name));
        end
        -> run_start;
        wait (run_finished);

        quiesce();
        for (int p = 0; p < PIPES; p++) begin
            if (outstanding[p].size() != 0) begin
                fail($sformatf("pipe %0d has %0d results missing at the end", p, outstanding[p].size()));
            end
        end
        $display("results checked %0d, from unknown entries %0d, longest latency %0d",
                 results_checked, results_unknown, latency_max);
        finish_run();
    end

endmodule
