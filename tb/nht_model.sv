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
            version_t found[$];
            decoded_t first;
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
            foreach (found[i]) begin
                decoded_t d;
                d = decode(found[i].codeword);
                expected = d;
                if (d.data == data && d.uncorrectable == uncorrectable) begin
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
