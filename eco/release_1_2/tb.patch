diff -ruN a/tb/nht_model.sv b/tb/nht_model.sv
--- a/tb/nht_model.sv
+++ b/tb/nht_model.sv
@@ -6,6 +6,9 @@
     localparam int MAX_BANKS = 16;
     localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
+    // enable A, enable B and the two entry selects of INJECT
+    localparam bit [31:0] INJECT_ENABLES = 32'h0003_4040;
+
     typedef struct {
         bit          known;
         bit [63:0]   codeword;
@@ -378,6 +381,26 @@
             return result;
         endfunction
 
+        // Error injection
+        function bit [63:0] inject_mask(bit [31:0] inject, int half);
+            bit [63:0] mask;
+            mask = '0;
+            if (inject[16 + half]) begin
+                if (inject[6]) begin
+                    mask[inject[5:0]] = ~mask[inject[5:0]];
+                end
+                if (inject[14]) begin
+                    mask[inject[13:8]] = ~mask[inject[13:8]];
+                end
+            end
+            return mask;
+        endfunction
+
+        // A row write that ends OKAY disarms INJECT, and the bit positions stay.
+        function bit [31:0] inject_after_row_write(bit [31:0] inject);
+            return inject & ~INJECT_ENABLES;
+        endfunction
+
         // Table writes
         // A row write becomes visible somewhere between its COMMAND handshake and its
         // B response, so both versions stay possible inside that window.
diff -ruN a/tb/nht_tb.sv b/tb/nht_tb.sv
--- a/tb/nht_tb.sv
+++ b/tb/nht_tb.sv
@@ -27,7 +27,9 @@
     localparam bit [11:0] ADDR_CNT_WAIT = 12'h05C;
     localparam bit [11:0] ADDR_CNT_RANGE = 12'h060;
 
-    localparam bit [31:0] ID_VALUE = 32'h4E48_5401;
+    localparam bit [23:0] ID_BLOCK = 24'h4E4854;
+    localparam bit [7:0] ID_REVISION = 8'h02;
+    localparam bit [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};
     localparam bit [1:0] OKAY = 2'b00;
     localparam bit [1:0] SLVERR = 2'b10;
 
@@ -623,20 +625,6 @@
         return word;
     endfunction
 
-    function automatic bit [63:0] inject_mask(bit [31:0] inject, int half);
-        bit [63:0] mask;
-        mask = '0;
-        if (inject[16 + half]) begin
-            if (inject[6]) begin
-                mask[inject[5:0]] = ~mask[inject[5:0]];
-            end
-            if (inject[14]) begin
-                mask[inject[13:8]] = ~mask[inject[13:8]];
-            end
-        end
-        return mask;
-    endfunction
-
     function automatic void write_accepted();
         if (core_reset_before) begin
             fail("write accepted while the core is in reset");
@@ -662,9 +650,9 @@
                 bit [63:0] codeword0;
                 bit [63:0] codeword1;
                 codeword0 = model.encode({staged[ADDR_WDATA0_HI][24:0], staged[ADDR_WDATA0_LO]})
-                    ^ inject_mask(staged[ADDR_INJECT], 0);
+                    ^ model.inject_mask(staged[ADDR_INJECT], 0);
                 codeword1 = model.encode({staged[ADDR_WDATA1_HI][24:0], staged[ADDR_WDATA1_LO]})
-                    ^ inject_mask(staged[ADDR_INJECT], 1);
+                    ^ model.inject_mask(staged[ADDR_INJECT], 1);
                 command_is_row = 1;
                 command_bank = int'(write_data_presented[12:8]);
                 command_row = int'(write_data_presented[7:0]);
@@ -690,6 +678,7 @@
         end
         if (command_open && last_bresp == OKAY) begin
             command_run = RUN_DONE;
+            staged[ADDR_INJECT] = model.inject_after_row_write(staged[ADDR_INJECT]);
         end
         settle_command();
     endfunction
@@ -1276,11 +1265,15 @@
         return {7'b0, 1'b1, 7'b0, 1'(half), 3'b0, 5'(bank), 8'(row)};
     endfunction
 
-    task automatic stage_row(bit [56:0] data0, bit [56:0] data1, bit [31:0] inject);
+    task automatic stage_data(bit [56:0] data0, bit [56:0] data1);
         write_ok(ADDR_WDATA0_LO, data0[31:0]);
         write_ok(ADDR_WDATA0_HI, {7'b0, data0[56:32]});
         write_ok(ADDR_WDATA1_LO, data1[31:0]);
         write_ok(ADDR_WDATA1_HI, {7'b0, data1[56:32]});
+    endtask
+
+    task automatic stage_row(bit [56:0] data0, bit [56:0] data1, bit [31:0] inject);
+        stage_data(data0, data1);
         write_ok(ADDR_INJECT, inject);
     endtask
 
@@ -1490,7 +1483,8 @@
         read_value(ADDR_ID, id);
         read_value(ADDR_PARAMS, params);
         if (id != ID_VALUE) begin
-            fail($sformatf("ID reads %08h", id));
+            fail($sformatf("ID reads %08h (block %06h, revision %02h), expected %08h (block %06h, revision %02h)",
+                           id, id[31:8], id[7:0], ID_VALUE, ID_BLOCK, ID_REVISION));
         end
         num_banks = int'(params[4:0]);
         if (num_banks != 14 && num_banks != 16) begin
@@ -2675,11 +2669,268 @@
         end
     endtask
 
+    // One-shot error injection
+    // Entry read of one half, compared with the data written and the expected STATUS flags
+    // ([1] uncorrectable, [0] corrected). An uncorrectable entry reads back uncorrected, so
+    // its data is not compared.
+    task automatic expect_entry(row_t r, int half, bit [56:0] data, bit [1:0] flags, string what);
+        axi_result_t command;
+        bit [31:0] low;
+        bit [31:0] high;
+        bit [31:0] status;
+        axi_write(ADDR_COMMAND, read_command(r.bank, r.row, half), command);
+        if (command.dropped || command.resp != OKAY) begin
+            fail($sformatf("%s: entry read bank %0d row %0d half %0d answered %b", what, r.bank, r.row, half,
+                           command.resp));
+            return;
+        end
+        read_value(ADDR_RDATA_LO, low);
+        read_value(ADDR_RDATA_HI, high);
+        read_value(ADDR_STATUS, status);
+        if (status != 32'(flags) || (!flags[1] && {high[24:0], low} != data)) begin
+            fail($sformatf("%s: entry read bank %0d row %0d half %0d gave data %0h status %b, expected data %0h status %b",
+                           what, r.bank, r.row, half, {high[24:0], low}, status[1:0], data, flags));
+        end
+    endtask
+
+    // A row write while INJECT is read again and again. A read answered before the B
+    // handshake must still show the enables, and a read taken after it must show them clear.
+    task automatic row_write_watching_inject(row_t r, bit [31:0] armed, output axi_result_t command);
+        axi_result_t reads [$];
+        bit answered;
+        int pending_reads;
+        answered = 0;
+        fork
+            begin
+                axi_write(ADDR_COMMAND, row_command(r.bank, r.row), command);
+                answered = 1;
+            end
+            begin
+                cycles(2);
+                while (!answered) begin
+                    axi_result_t read;
+                    axi_read(ADDR_INJECT, read);
+                    reads.push_back(read);
+                end
+            end
+        join
+        if (command.dropped || command.resp != OKAY) begin
+            fail($sformatf("armed row write bank %0d row %0d answered %b", r.bank, r.row, command.resp));
+            return;
+        end
+
+        pending_reads = 0;
+        foreach (reads[i]) begin
+            if (reads[i].dropped || reads[i].resp != OKAY) begin
+                fail($sformatf("read of INJECT at cycle %0d answered %b", reads[i].request_edge, reads[i].resp));
+            end else if (reads[i].done_edge < command.done_edge) begin
+                pending_reads++;
+                if (reads[i].data != armed) begin
+                    fail($sformatf("INJECT read at cycle %0d, with the row write pending until cycle %0d, gave %08h, expected %08h",
+                                   reads[i].request_edge, command.done_edge, reads[i].data, armed));
+                end
+            end else if (reads[i].request_edge >= command.done_edge) begin
+                if (reads[i].data != model.inject_after_row_write(armed)) begin
+                    fail($sformatf("INJECT read at cycle %0d, after the row write ended at cycle %0d, gave %08h, expected %08h",
+                                   reads[i].request_edge, command.done_edge, reads[i].data,
+                                   model.inject_after_row_write(armed)));
+                end
+            end else if (reads[i].data != armed && reads[i].data != model.inject_after_row_write(armed)) begin
+                fail($sformatf("INJECT read at cycle %0d around the end of the row write gave %08h", reads[i].request_edge,
+                               reads[i].data));
+            end
+        end
+        $display("inject_once: %0d reads of INJECT answered while the row write was pending", pending_reads);
+        if (pending_reads == 0) begin
+            fail("no read of INJECT was answered while the row write was pending");
+        end
+    endtask
+
+    // Row write with BREADY held low. The enables clear as the OKAY is raised, so a read
+    // taken while the response waits for BREADY must already show them clear.
+    task automatic row_write_slow_bready(row_t r, bit [31:0] armed);
+        axi_result_t command;
+        axi_result_t read;
+        master_bready = 0;
+        fork
+            axi_write(ADDR_COMMAND, row_command(r.bank, r.row), command);
+            begin
+                while (axi_bvalid !== 1'b1) begin
+                    cycles(1);
+                end
+                axi_read(ADDR_INJECT, read);
+                if (read.data != model.inject_after_row_write(armed)) begin
+                    fail($sformatf("INJECT read at cycle %0d, with the OKAY waiting for BREADY, gave %08h, expected %08h",
+                                   read.request_edge, read.data, model.inject_after_row_write(armed)));
+                end
+                cycles($urandom_range(4));
+                master_bready = 1;
+            end
+        join
+        if (command.dropped || command.resp != OKAY) begin
+            fail($sformatf("row write bank %0d row %0d with a slow BREADY answered %b", r.bank, r.row, command.resp));
+        end
+    endtask
+
+    task automatic run_inject_once();
+        row_t first;
+        row_t second;
+        row_t third;
+        bit [56:0] data [2];
+        bit [31:0] armed;
+        bit [31:0] corrected_before;
+        bit [31:0] uncorrectable_before;
+        axi_result_t command;
+        int bit_a;
+        int bit_b;
+        int duration;
+        int cut;
+        bit rearm;
+
+        first = random_row(-1);
+        second = random_row(-1);
+        second.row = (first.row + 1) % 256;
+        third = random_row(-1);
+        third.row = (first.row + 2) % 256;
+        known_rows.push_back(first);
+        known_rows.push_back(second);
+        known_rows.push_back(third);
+
+        // armed row write, INJECT read while it is pending
+        bit_a = $urandom_range(63);
+        bit_b = (bit_a + 1 + $urandom_range(62)) % 64;
+        armed = inject_word(3, 1, bit_a, 1, bit_b);
+        stage_row(random_data(), random_data(), armed);
+        align_phase(4);
+        row_write_watching_inject(first, armed, command);
+        duration = int'(command.done_edge - command.request_edge);
+        read_expect(ADDR_INJECT, model.inject_after_row_write(armed), "INJECT after an OKAY row write");
+        expect_entry(first, 0, '0, 2'b10, "armed row write, entry 0");
+        expect_entry(first, 1, '0, 2'b10, "armed row write, entry 1");
+
+        // next row write without a new INJECT
+        data[0] = random_data();
+        data[1] = random_data();
+        stage_data(data[0], data[1]);
+        write_ok(ADDR_COMMAND, row_command(second.bank, second.row));
+        read_expect(ADDR_INJECT, model.inject_after_row_write(armed), "INJECT after a second row write");
+        expect_entry(second, 0, data[0], 2'b00, "row write after the armed one, entry 0");
+        expect_entry(second, 1, data[1], 2'b00, "row write after the armed one, entry 1");
+
+        // lookups of that row count nothing
+        read_value(ADDR_CNT_CORRECTED, corrected_before);
+        read_value(ADDR_CNT_UNCORRECTABLE, uncorrectable_before);
+        for (int p = 0; p < PIPES; p++) begin
+            bit [12:0] order [$];
+            for (int i = 0; i < 4; i++) begin
+                order.push_back(model.index_of(second.bank, second.row, 0));
+                order.push_back(model.index_of(second.bank, second.row, 1));
+            end
+            order.shuffle();
+            script[p] = order;
+            pipe_mode[p] = PIPE_SCRIPT;
+        end
+        wait_scripts();
+        quiesce();
+        read_expect(ADDR_CNT_CORRECTED, corrected_before, "CNT_CORRECTED after lookups of the clean row");
+        read_expect(ADDR_CNT_UNCORRECTABLE, uncorrectable_before, "CNT_UNCORRECTABLE after lookups of the clean row");
+
+        // entry read keeps INJECT armed for the next row write
+        armed = inject_word(1, 1, $urandom_range(56), 0, $urandom_range(63));
+        write_ok(ADDR_INJECT, armed);
+        begin
+            int half;
+            half = $urandom_range(1);
+            expect_entry(second, half, data[half], 2'b00, "entry read with INJECT armed");
+        end
+        read_expect(ADDR_INJECT, armed, "INJECT after an entry read");
+        data[0] = random_data();
+        data[1] = random_data();
+        stage_data(data[0], data[1]);
+        row_write_slow_bready(third, armed);
+        read_expect(ADDR_INJECT, model.inject_after_row_write(armed), "INJECT after a row write that followed an entry read");
+        expect_entry(third, 0, data[0], 2'b01, "row write after an entry read, entry 0");
+        expect_entry(third, 1, data[1], 2'b00, "row write after an entry read, entry 1");
+
+        // COMMAND refused for its bank
+        bit_a = $urandom_range(63);
+        bit_b = (bit_a + 1 + $urandom_range(62)) % 64;
+        armed = inject_word(2, 1, bit_a, 1, bit_b);
+        write_ok(ADDR_INJECT, armed);
+        axi_write(ADDR_COMMAND, row_command(num_banks, first.row), command);
+        if (command.dropped || command.resp != SLVERR) begin
+            fail($sformatf("row write to bank %0d answered %b", num_banks, command.resp));
+        end
+        read_expect(ADDR_INJECT, armed, "INJECT after a COMMAND refused for its bank");
+
+        // core reset once in every cfg cycle of an armed row write
+        cut = 0;
+        rearm = 0;
+        for (int offset = 0; offset <= duration / 2 + 2; offset++) begin
+            if (rearm) begin
+                write_ok(ADDR_INJECT, armed);
+            end
+            stage_data(random_data(), random_data());
+            align_phase(4);
+            fork
+                axi_write(ADDR_COMMAND, row_command(third.bank, third.row), command);
+                begin
+                    cycles(2 * offset);
+                    core_reset_pulse();
+                end
+            join
+            wait_reset_end();
+            if (command.dropped) begin
+                fail($sformatf("row write with the core reset %0d cfg cycles after its accept got no response", offset));
+            end else if (command.resp == SLVERR) begin
+                cut++;
+                rearm = 0;
+                read_expect(ADDR_INJECT, armed,
+                            $sformatf("INJECT after a row write cut by the core reset %0d cfg cycles after its accept", offset));
+            end else begin
+                rearm = 1;
+                read_expect(ADDR_INJECT, model.inject_after_row_write(armed),
+                            $sformatf("INJECT after a row write that finished %0d cfg cycles before the core reset", offset));
+            end
+            read_entry_check(third.bank, third.row, 0);
+            read_entry_check(third.bank, third.row, 1);
+        end
+        $display("inject_once: %0d of %0d row writes cut by the core reset", cut, duration / 2 + 3);
+        if (cut == 0) begin
+            fail("no row write was cut by the core reset");
+        end
+
+        // a retry after the cut injects again
+        if (rearm) begin
+            write_ok(ADDR_INJECT, armed);
+        end
+        data[0] = random_data();
+        data[1] = random_data();
+        stage_data(data[0], data[1]);
+        align_phase(4);
+        fork
+            axi_write(ADDR_COMMAND, row_command(third.bank, third.row), command);
+            begin
+                cycles(2);
+                core_reset_pulse();
+            end
+        join
+        wait_reset_end();
+        if (command.dropped || command.resp != SLVERR) begin
+            fail($sformatf("row write with the core reset one cfg cycle after its accept answered %b", command.resp));
+        end
+        read_expect(ADDR_INJECT, armed, "INJECT after a row write cut by the core reset");
+        write_ok(ADDR_COMMAND, row_command(third.bank, third.row));
+        read_expect(ADDR_INJECT, model.inject_after_row_write(armed), "INJECT after the retried row write");
+        expect_entry(third, 0, data[0], 2'b00, "retried row write, entry 0");
+        expect_entry(third, 1, data[1], 2'b10, "retried row write, entry 1");
+    endtask
+
     // Each run is a process of its own, which keeps the generated code of any one small.
     event  run_start;
     bit    run_finished;
     bit    test_known;
-    string run_names [] = '{"workload", "repeat_one", "conflict", "table", "ecc", "core_reset", "cfg_reset", "both_resets", "saturate", "axi_errors", "hazards", "counter_clear"};
+    string run_names [] = '{"workload", "repeat_one", "conflict", "table", "ecc", "core_reset", "cfg_reset", "both_resets", "saturate", "axi_errors", "hazards", "counter_clear", "inject_once"};
 
     initial begin
         @(run_start);
@@ -2717,6 +2968,7 @@
         @(run_start);
         if (test_name == "ecc") begin
             run_ecc();
+            run_inject_once();
             run_finished = 1;
         end
     end
@@ -2776,6 +3028,14 @@
             run_finished = 1;
         end
     end
+
+    initial begin
+        @(run_start);
+        if (test_name == "inject_once") begin
+            run_inject_once();
+            run_finished = 1;
+        end
+    end
 
     initial begin
         edge_count = 0;
