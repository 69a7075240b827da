// Reference model of the next-hop table as seen at the ports

package nht_model_pkg;

    localparam int ENTRIES_PER_BANK = 512;
    localparam int MAX_BANKS = 16;
    localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

    typedef struct {
        bit          known;
        bit [63:0]   codeword;
        longint      write_edge;
        longint      done_edge;
        bit          maybe;
    } version_t;

    typedef struct {
        bit [56:0] data;
        bit        corrected;
        bit        uncorrectable;
    } decoded_t;

    typedef struct {
        int     pipe;
        longint accept_edge;
        int     offset;
        longint release_edge;
    } lookup_request_t;

    // Bank service by the port rules, for req_ready, waits and WAIT events
    class nht_bank_model;

        int              num_banks;
        lookup_request_t queue [MAX_BANKS][4][$];
        lookup_request_t arriving [MAX_BANKS][4][$];
        bit              held_valid [4];
        lookup_request_t held [4];
        int              held_bank [4];
        longint          command_cycle [$];
        int              command_bank [$];

        longint          wait_events;
        longint          hold_events;
        int              wait_histogram [64];
        int              longest_wait;
        longint          grants;
        string           problem;

        function new(int banks);
            num_banks = banks;
            foreach (wait_histogram[w]) begin
                wait_histogram[w] = 0;
            end
            longest_wait = 0;
            grants = 0;
            clear_counts();
            reset();
        endfunction

        function void clear_counts();
            wait_events = 0;
            hold_events = 0;
        endfunction

        // Core reset: every lookup in flight is lost, and no command survives.
        function void reset();
            for (int b = 0; b < MAX_BANKS; b++) begin
                for (int p = 0; p < 4; p++) begin
                    queue[b][p].delete();
                    arriving[b][p].delete();
                end
            end
            for (int p = 0; p < 4; p++) begin
                held_valid[p] = 0;
            end
            command_cycle.delete();
            command_bank.delete();
        endfunction

        function void add_command(longint cycle, int bank);
            command_cycle.push_back(cycle);
            command_bank.push_back(bank);
        endfunction

        // A cfg reset at edge reset_edge drops a command whose reserved cycle is later.
        function void drop_commands_after(longint reset_edge);
            for (int i = command_cycle.size() - 1; i >= 0; i--) begin
                if (command_cycle[i] > reset_edge) begin
                    command_cycle.delete(i);
                    command_bank.delete(i);
                end
            end
        endfunction

        function bit reserved(longint cycle, int bank);
            foreach (command_cycle[i]) begin
                if (command_cycle[i] == cycle && command_bank[i] == bank) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit idle();
            for (int p = 0; p < 4; p++) begin
                if (held_valid[p]) begin
                    return 0;
                end
            end
            for (int b = 0; b < num_banks; b++) begin
                for (int p = 0; p < 4; p++) begin
                    if (queue[b][p].size() != 0 || arriving[b][p].size() != 0) begin
                        return 0;
                    end
                end
            end
            return 1;
        endfunction

        // Edge t: the grants of cycle t-1 take effect, held requests whose grant came at t-1
        // arrive, and the accepts of edge t are queued or held. bank[p] < 0 marks an accept
        // that goes to no bank.
        function void step(longint t, bit [3:0] accepted, int bank [4], int offset [4]);
            int waiting [4];
            bit [3:0] granted [MAX_BANKS];
            problem = "";

            // hold test on the requests still waiting after edge t-1
            for (int p = 0; p < 4; p++) begin
                waiting[p] = 0;
                if (accepted[p] && bank[p] >= 0) begin
                    waiting[p] = queue[bank[p]][p].size() + arriving[bank[p]][p].size();
                    if (held_valid[p]) begin
                        problem = $sformatf("pipe %0d accepted while it holds a request", p);
                    end
                end
            end

            // grants of cycle t-1
            for (int b = 0; b < num_banks; b++) begin
                lookup_request_t candidate [4];
                bit [3:0] present;
                bit [3:0] from_head;
                bit [3:0] served;
                int winner;
                present = '0;
                from_head = '0;
                served = '0;
                granted[b] = '0;
                winner = -1;
                for (int p = 0; p < 4; p++) begin
                    if (queue[b][p].size() != 0) begin
                        candidate[p] = queue[b][p][0];
                        present[p] = 1;
                        from_head[p] = 1;
                    end else if (arriving[b][p].size() != 0) begin
                        candidate[p] = arriving[b][p][0];
                        present[p] = 1;
                    end
                end
                if (!reserved(t - 1, b)) begin
                    for (int p = 0; p < 4; p++) begin
                        if (present[p] && (winner < 0 || candidate[p].accept_edge < candidate[winner].accept_edge)) begin
                            winner = p;
                        end
                    end
                end
                if (winner >= 0) begin
                    grants++;
                    for (int p = 0; p < 4; p++) begin
                        if (present[p] && candidate[p].offset == candidate[winner].offset) begin
                            int w;
                            served[p] = 1;
                            w = int'(t - candidate[p].accept_edge - 1);
                            if (w > longest_wait) begin
                                longest_wait = w;
                            end
                            if (w >= 0 && w < 64) begin
                                wait_histogram[w]++;
                            end
                        end
                    end
                end
                if ((present & from_head & ~served) != '0) begin
                    wait_events++;
                end
                for (int p = 0; p < 4; p++) begin
                    if (served[p] && from_head[p]) begin
                        void'(queue[b][p].pop_front());
                    end
                    for (int i = 0; i < arriving[b][p].size(); i++) begin
                        if (!(served[p] && !from_head[p] && i == 0)) begin
                            queue[b][p].push_back(arriving[b][p][i]);
                        end
                    end
                    arriving[b][p].delete();
                    if (queue[b][p].size() > 2) begin
                        problem = $sformatf("bank %0d queue of pipe %0d holds %0d requests", b, p, queue[b][p].size());
                    end
                end
                granted[b] = served;
            end

            // a hold ends at the edge after the grant of the first of the two requests ahead
            for (int p = 0; p < 4; p++) begin
                if (held_valid[p] && held[p].release_edge == 0 && granted[held_bank[p]][p]) begin
                    held[p].release_edge = t + 1;
                end
                if (held_valid[p] && held[p].release_edge == t) begin
                    arriving[held_bank[p]][p].push_back(held[p]);
                    held_valid[p] = 0;
                end
            end

            // accepts of edge t
            for (int p = 0; p < 4; p++) begin
                if (accepted[p] && bank[p] >= 0) begin
                    lookup_request_t r;
                    r.pipe = p;
                    r.accept_edge = t;
                    r.offset = offset[p];
                    r.release_edge = 0;
                    if (waiting[p] >= 2) begin
                        held_valid[p] = 1;
                        held[p] = r;
                        held_bank[p] = bank[p];
                        if (granted[bank[p]][p]) begin
                            held[p].release_edge = t + 1;
                        end
                    end else begin
                        arriving[bank[p]][p].push_back(r);
                    end
                end
            end

            for (int p = 0; p < 4; p++) begin
                hold_events += held_valid[p];
            end

            // commands in the past
            while (command_cycle.size() != 0 && command_cycle[0] < t - 1) begin
                void'(command_cycle.pop_front());
                void'(command_bank.pop_front());
            end
        endfunction

        // req_ready of pipe p in the cycle after the last step
        function bit ready(int p);
            return !held_valid[p];
        endfunction

    endclass

    class nht_model;

        int num_banks;
        bit [6:0] column [57];
        bit [12:0] index_of_entry [MAX_BANKS * ENTRIES_PER_BANK];
        version_t history [MAX_BANKS * ENTRIES_PER_BANK][$];

        function new(int banks);
            int value;
            int d;
            num_banks = banks;

            // Hsiao columns in increasing numeric order
            d = 0;
            for (value = 0; value < 128; value++) begin
                if ($countones(value) >= 3 && ($countones(value) % 2) == 1) begin
                    column[d] = value[6:0];
                    d++;
                end
            end

            // inverse of the bank hash
            for (int i = 0; i < 8192; i++) begin
                int bank;
                int offset;
                bit out_of_range;
                map(i[12:0], bank, offset, out_of_range);
                if (!out_of_range) begin
                    index_of_entry[bank * ENTRIES_PER_BANK + offset] = i[12:0];
                end
            end

            // power-up contents are unknown
            for (int e = 0; e < MAX_BANKS * ENTRIES_PER_BANK; e++) begin
                version_t v;
                v.known = 0;
                v.codeword = '0;
                v.write_edge = 0;
                v.done_edge = 0;
                v.maybe = 0;
                history[e].push_back(v);
            end
        endfunction

        // Bank hash
        function void map(input bit [12:0] index, output int bank, output int offset, output bit out_of_range);
            if (num_banks == 16) begin
                bank = int'(index[3:0] ^ index[7:4] ^ index[11:8]);
                offset = int'(index[12:4]);
                out_of_range = 0;
            end else begin
                int sum;
                sum = int'(index[12:10]) + int'(index[3:1]);
                if (sum >= 7) begin
                    sum = sum - 7;
                end
                bank = 2 * sum + int'(index[0]);
                offset = int'(index[9:1]);
                out_of_range = (index[12:10] == 3'd7);
            end
        endfunction

        function bit [12:0] index_of(int bank, int row, int half);
            return index_of_entry[bank * ENTRIES_PER_BANK + row * 2 + half];
        endfunction

        function int entry_of(bit [12:0] index);
            int bank;
            int offset;
            bit out_of_range;
            map(index, bank, offset, out_of_range);
            if (out_of_range) begin
                return -1;
            end
            return bank * ENTRIES_PER_BANK + offset;
        endfunction

        function int bank_of(bit [12:0] index);
            int bank;
            int offset;
            bit out_of_range;
            map(index, bank, offset, out_of_range);
            return bank;
        endfunction

        function bit in_range(bit [12:0] index);
            return entry_of(index) >= 0;
        endfunction

        // SEC-DED
        function bit [6:0] check_bits(bit [56:0] data);
            bit [6:0] p;
            p = '0;
            for (int d = 0; d < 57; d++) begin
                if (data[d]) begin
                    p = p ^ column[d];
                end
            end
            return p;
        endfunction

        function bit [63:0] encode(bit [56:0] data);
            return {check_bits(data), data};
        endfunction

        function decoded_t decode(bit [63:0] codeword);
            decoded_t result;
            bit [6:0] syndrome;
            result.data = codeword[56:0];
            result.corrected = 0;
            result.uncorrectable = 0;
            syndrome = codeword[63:57] ^ check_bits(codeword[56:0]);
            if (syndrome != 0) begin
                if ($countones(syndrome) % 2 == 1) begin
                    result.corrected = 1;
                    for (int d = 0; d < 57; d++) begin
                        if (column[d] == syndrome) begin
                            result.data[d] = ~result.data[d];
                        end
                    end
                end else begin
                    result.uncorrectable = 1;
                end
            end
            return result;
        endfunction

        // Table writes
        // A row write becomes visible somewhere between its COMMAND handshake and its
        // B response, so both versions stay possible inside that window.
        function void write_row(int bank, int row, bit [63:0] codeword0, bit [63:0] codeword1, longint write_edge);
            for (int half = 0; half < 2; half++) begin
                version_t v;
                v.known = 1;
                v.codeword = half ? codeword1 : codeword0;
                v.write_edge = write_edge;
                v.done_edge = NEVER;
                v.maybe = 0;
                history[bank * ENTRIES_PER_BANK + row * 2 + half].push_back(v);
            end
        endfunction

        // A write whose response was an error or was lost may or may not have landed.
        function void finish_row(int bank, int row, longint done_edge, bit landed);
            for (int half = 0; half < 2; half++) begin
                int e;
                e = bank * ENTRIES_PER_BANK + row * 2 + half;
                history[e][history[e].size() - 1].done_edge = done_edge;
                history[e][history[e].size() - 1].maybe = !landed;
            end
        endfunction

        // Takes back the last row write of a command that never ran.
        function void cancel_row(int bank, int row);
            for (int half = 0; half < 2; half++) begin
                int e;
                e = bank * ENTRIES_PER_BANK + row * 2 + half;
                if (history[e].size() > 1) begin
                    void'(history[e].pop_back());
                end
            end
        endfunction

        function int version_count(int e);
            return history[e].size();
        endfunction

        function void forget_entry(int e);
            version_t v;
            v.known = 0;
            v.codeword = '0;
            v.write_edge = 0;
            v.done_edge = 0;
            v.maybe = 0;
            history[e].delete();
            history[e].push_back(v);
        endfunction

        // Versions that a read may return, for a read started no earlier than
        // start_edge and finished at end_edge.
        function void possible(int e, longint start_edge, longint end_edge, ref version_t found[$]);
            found.delete();
            for (int i = 0; i < history[e].size(); i++) begin
                bit excluded;
                excluded = 0;
                if (i > 0 && history[e][i].write_edge > end_edge) begin
                    excluded = 1;
                end
                for (int j = i + 1; j < history[e].size(); j++) begin
                    if (!history[e][j].maybe && history[e][j].done_edge < start_edge) begin
                        excluded = 1;
                    end
                end
                if (!excluded) begin
                    found.push_back(history[e][i]);
                end
            end
        endfunction

        // 1: matches, 0: mismatch, 2: the entry is not known
        // flags_agree tells that every possible version gives the same error flags.
        function int check_read(int e, longint start_edge, longint end_edge, bit [56:0] data, bit uncorrectable,
                                output decoded_t expected, output bit flags_agree);
            int matched;
            return check_read_version(e, start_edge, end_edge, data, uncorrectable, expected, flags_agree, matched);
        endfunction

        // As check_read, and gives the write edge of the newest version that matches.
        function int check_read_version(int e, longint start_edge, longint end_edge, bit [56:0] data,
                                        bit uncorrectable, output decoded_t expected, output bit flags_agree,
                                        output longint matched_edge);
            version_t found[$];
            decoded_t first;
            matched_edge = -1;
            possible(e, start_edge, end_edge, found);
            expected.data = '0;
            expected.corrected = 0;
            expected.uncorrectable = 0;
            flags_agree = 1;
            foreach (found[i]) begin
                if (!found[i].known) begin
                    flags_agree = 0;
                    return 2;
                end
            end
            first = decode(found[0].codeword);
            foreach (found[i]) begin
                decoded_t d;
                d = decode(found[i].codeword);
                if (d.corrected != first.corrected || d.uncorrectable != first.uncorrectable) begin
                    flags_agree = 0;
                end
            end
            for (int i = found.size() - 1; i >= 0; i--) begin
                decoded_t d;
                d = decode(found[i].codeword);
                expected = d;
                if (d.data == data && d.uncorrectable == uncorrectable) begin
                    matched_edge = found[i].write_edge;
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit known_now(int e);
            return history[e][history[e].size() - 1].known && !history[e][history[e].size() - 1].maybe
                && history[e][history[e].size() - 1].done_edge != NEVER;
        endfunction

        function bit [63:0] codeword_now(int e);
            return history[e][history[e].size() - 1].codeword;
        endfunction

    endclass

endpackage
