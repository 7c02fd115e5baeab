// L2 controller reference model

`timescale 1ns/1ps

package l2c_ref_pkg;

    localparam int PORT_DMA = 2;
    localparam int PORTS = 3;
    localparam int WINDOW_FIRST_LINE = 20'hFFC00;
    localparam int NEVER = -1;

    typedef enum int {
        WAY_CACHE,
        WAY_RAM,
        WAY_CHANGING
    } way_state_t;

    // One write to one line, in the order the ports accepted them
    class l2c_ref_write;
        int port;
        longint accept_time;
        longint response_time;
        bit done;
        bit dropped;
        bit [127:0] data;
        bit [15:0] be;
    endclass

    class l2c_ref_line;
        bit [127:0] base;
        bit [15:0] known;
        bit lost;
        l2c_ref_write writes[$];
    endclass

    class l2c_ref_reservation;
        int port;
        bit [15:0] be;
    endclass

    // A window access whose error bit waits for the end of a way change
    class l2c_ref_window_check;
        int way;
        int port;
        longint accept_time;
        longint response_time;
        bit error;
        string what;
    endclass

    class l2c_ref_interval;
        longint first;
        longint last;
    endclass

    class l2c_ref;

        int unsigned seed;
        int buffer_entries = 4;
        bit [7:0] mem_base = 8'h80;

        // External memory, by line of the 32-bit space
        bit [127:0] memory[int unsigned];

        // Lines as the requesters see them, by line of the 24-bit space
        l2c_ref_line lines[int];
        l2c_ref_reservation reservations[int][$];

        // Window ways
        way_state_t way_state[4];
        way_state_t way_from[4];
        way_state_t way_to[4];
        l2c_ref_window_check deferred[$];

        // Times in which an error is allowed
        l2c_ref_interval read_error_windows[int][$];
        l2c_ref_interval parity_windows[int][$];

        int checks = 0;
        int mismatches = 0;

        function new(int unsigned seed_value);
            seed = seed_value;
            for (int way = 0; way < 4; way++) begin
                way_state[way] = WAY_CACHE;
                way_from[way] = WAY_CACHE;
                way_to[way] = WAY_CACHE;
            end
        endfunction

        // Address decoding
        function bit is_window(int line);
            return line >= WINDOW_FIRST_LINE;
        endfunction

        function int window_way(int line);
            return (line >> 8) & 3;
        endfunction

        function int unsigned memory_line(int line);
            return (int'(mem_base) << 20) | line;
        endfunction

        function int unsigned hash32(int unsigned key);
            int unsigned x;
            x = key ^ (seed * 32'h85EBCA6B) ^ 32'h3E3;
            x = x ^ (x >> 16);
            x = x * 32'h7FEB352D;
            x = x ^ (x >> 15);
            x = x * 32'h846CA68B;
            x = x ^ (x >> 16);
            return x;
        endfunction

        // Contents of external memory before any write
        function bit [127:0] memory_initial(int unsigned mline);
            bit [127:0] value;
            for (int word = 0; word < 4; word++) begin
                value[word*32 +: 32] = hash32(mline * 4 + word);
            end
            return value;
        endfunction

        function bit [127:0] memory_read(int unsigned mline);
            if (!memory.exists(mline)) begin
                return memory_initial(mline);
            end
            return memory[mline];
        endfunction

        function void memory_write(int unsigned mline, bit [127:0] data, bit [15:0] strb);
            bit [127:0] value;
            value = memory_read(mline);
            for (int b = 0; b < 16; b++) begin
                if (strb[b]) begin
                    value[b*8 +: 8] = data[b*8 +: 8];
                end
            end
            memory[mline] = value;
        endfunction

        function l2c_ref_line get_line(int line);
            l2c_ref_line entry;
            if (lines.exists(line)) begin
                return lines[line];
            end
            entry = new;
            if (is_window(line)) begin
                entry.base = '0;
                entry.known = '0;
            end else begin
                entry.base = memory_read(memory_line(line));
                entry.known = '1;
            end
            lines[line] = entry;
            return entry;
        endfunction

        // Reservations keep writes of different ports off the same bytes while in flight
        function bit can_write(int port, int line, bit [15:0] be);
            if (!reservations.exists(line)) begin
                return 1;
            end
            foreach (reservations[line][i]) begin
                if (reservations[line][i].port != port && (reservations[line][i].be & be) != 0) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        function void reserve(int port, int line, bit [15:0] be);
            l2c_ref_reservation entry;
            entry = new;
            entry.port = port;
            entry.be = be;
            reservations[line].push_back(entry);
        endfunction

        function void release_reservation(int port, int line, bit [15:0] be);
            if (!reservations.exists(line)) begin
                return;
            end
            foreach (reservations[line][i]) begin
                if (reservations[line][i].port == port && reservations[line][i].be == be) begin
                    reservations[line].delete(i);
                    break;
                end
            end
            if (reservations[line].size() == 0) begin
                reservations.delete(line);
            end
        endfunction

        // Record a write when its port accepts it
        function l2c_ref_write add_write(int port, int line, bit [15:0] be, bit [127:0] data, longint accept_time);
            l2c_ref_write entry;
            l2c_ref_line target;
            target = get_line(line);
            entry = new;
            entry.port = port;
            entry.accept_time = accept_time;
            entry.response_time = 0;
            entry.done = 0;
            entry.dropped = 0;
            entry.data = data;
            entry.be = be;
            target.writes.push_back(entry);
            return entry;
        endfunction

        function void finish_write(l2c_ref_write entry, longint response_time, bit dropped);
            entry.done = 1;
            entry.response_time = response_time;
            entry.dropped = dropped;
        endfunction

        // Is data a value that the line held at some instant between accept and response?
        // Each port's writes take effect in the order they were accepted (the DMA slave
        // serves one burst at a time), so each port contributes a prefix of its writes.
        function bit check_data(int port, int line, bit [15:0] check_bytes, bit [127:0] data,
                                longint accept_time, longint response_time, output string why);
            l2c_ref_line target;
            int n;
            int state[$];
            int minimum[PORTS];
            int maximum[PORTS];
            int rank[int];
            bit [127:0] value;
            bit [15:0] known;
            bit [127:0] first_value;
            bit [15:0] first_known;
            bit found;
            int combinations;

            target = get_line(line);
            n = target.writes.size();
            checks++;

            // Classify each write: 1 must be seen, 0 may be seen, -1 is never seen
            for (int i = 0; i < n; i++) begin
                l2c_ref_write w;
                int verdict;
                w = target.writes[i];
                if (w.dropped) begin
                    verdict = NEVER;
                end else if (w.port == port && port != PORT_DMA) begin
                    verdict = (w.accept_time < accept_time) ? 1 : NEVER;
                end else if (w.done && w.response_time < accept_time) begin
                    verdict = 1;
                end else if (w.accept_time >= response_time) begin
                    verdict = NEVER;
                end else begin
                    verdict = 0;
                end
                state.push_back(verdict);
            end

            // Bounds of each port's prefix
            for (int q = 0; q < PORTS; q++) begin
                int count;
                count = 0;
                minimum[q] = 0;
                maximum[q] = -1;
                for (int i = 0; i < n; i++) begin
                    if (target.writes[i].port == q) begin
                        rank[i] = count;
                        if (state[i] == 1) begin
                            minimum[q] = count + 1;
                        end
                        if (state[i] == NEVER && !target.writes[i].dropped && maximum[q] < 0) begin
                            maximum[q] = count;
                        end
                        count++;
                    end
                end
                if (maximum[q] < 0) begin
                    maximum[q] = count;
                end
                if (maximum[q] < minimum[q]) begin
                    maximum[q] = minimum[q];
                end
            end

            combinations = 0;
            found = 0;
            for (int p0 = minimum[0]; p0 <= maximum[0] && !found; p0++) begin
                for (int p1 = minimum[1]; p1 <= maximum[1] && !found; p1++) begin
                    for (int p2 = minimum[2]; p2 <= maximum[2] && !found; p2++) begin
                        value = target.base;
                        known = target.known;
                        for (int i = 0; i < n; i++) begin
                            l2c_ref_write w;
                            int limit;
                            w = target.writes[i];
                            limit = (w.port == 0) ? p0 : (w.port == 1) ? p1 : p2;
                            if (!w.dropped && rank[i] < limit) begin
                                for (int b = 0; b < 16; b++) begin
                                    if (w.be[b]) begin
                                        value[b*8 +: 8] = w.data[b*8 +: 8];
                                    end
                                end
                                known |= w.be;
                            end
                        end
                        if (combinations == 0) begin
                            first_value = value;
                            first_known = known;
                        end
                        combinations++;
                        found = 1;
                        for (int b = 0; b < 16; b++) begin
                            if (check_bytes[b] && known[b] && value[b*8 +: 8] != data[b*8 +: 8]) begin
                                found = 0;
                            end
                        end
                    end
                end
            end
            if (!found) begin
                mismatches++;
                why = $sformatf("line %05h bytes %04h: got %032h, expected %032h (known %04h, %0d candidates, %0d writes)",
                                line, check_bytes, data, first_value, first_known, combinations, n);
            end
            return found;
        endfunction

        // Value of a line with every write applied
        function bit [127:0] final_value(int line, output bit [15:0] known);
            l2c_ref_line target;
            bit [127:0] value;
            target = get_line(line);
            value = target.base;
            known = target.known;
            foreach (target.writes[i]) begin
                if (!target.writes[i].dropped) begin
                    for (int b = 0; b < 16; b++) begin
                        if (target.writes[i].be[b]) begin
                            value[b*8 +: 8] = target.writes[i].data[b*8 +: 8];
                        end
                    end
                    known |= target.writes[i].be;
                end
            end
            if (target.lost) begin
                known = '0;
            end
            return value;
        endfunction

        // Fold finished writes into the base once no check can look before them
        function void fold(longint oldest);
            foreach (lines[line]) begin
                l2c_ref_line target;
                target = lines[line];
                while (target.writes.size() > 0) begin
                    l2c_ref_write w;
                    if (!target.writes[0].done || target.writes[0].response_time >= oldest) begin
                        break;
                    end
                    w = target.writes.pop_front();
                    if (!w.dropped) begin
                        for (int b = 0; b < 16; b++) begin
                            if (w.be[b]) begin
                                target.base[b*8 +: 8] = w.data[b*8 +: 8];
                            end
                        end
                        target.known |= w.be;
                    end
                end
            end
        endfunction

        function bit has_pending_writes(int line);
            if (!lines.exists(line)) begin
                return 0;
            end
            foreach (lines[line].writes[i]) begin
                if (!lines[line].writes[i].done) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        // A line whose cached copy may have been dropped reads as either copy
        function void mark_lost(int line);
            l2c_ref_line target;
            target = get_line(line);
            target.lost = 1;
            target.known = '0;
            foreach (target.writes[i]) begin
                target.writes[i].be = '0;
            end
        endfunction

        // Make a lost line definite again with the value it now has in memory
        function void settle_from_memory(int line);
            l2c_ref_line target;
            target = get_line(line);
            target.writes.delete();
            target.base = memory_read(memory_line(line));
            target.known = '1;
            target.lost = 0;
        endfunction

        // The cache forgets everything at a reset of clk_l2
        function void reset_l2();
            lines.delete();
            reservations.delete();
            deferred.delete();
            for (int way = 0; way < 4; way++) begin
                way_state[way] = WAY_CACHE;
            end
            mem_base = 8'h80;
        endfunction

        // Errors that a cacheable access may get
        function void allow_read_error(int line, longint first, longint last);
            l2c_ref_interval span;
            span = new;
            span.first = first;
            span.last = last;
            read_error_windows[line].push_back(span);
        endfunction

        function void allow_parity_error(int set, longint first, longint last);
            l2c_ref_interval span;
            span = new;
            span.first = first;
            span.last = last;
            parity_windows[set].push_back(span);
        endfunction

        function void close_parity_window(int set, longint last);
            if (parity_windows.exists(set) && parity_windows[set].size() > 0) begin
                parity_windows[set][parity_windows[set].size()-1].last = last;
            end
        endfunction

        function bit error_allowed(int line, longint accept_time, longint response_time);
            int set;
            set = line & 8'hFF;
            if (read_error_windows.exists(line)) begin
                foreach (read_error_windows[line][i]) begin
                    if (accept_time <= read_error_windows[line][i].last && response_time >= read_error_windows[line][i].first) begin
                        return 1;
                    end
                end
            end
            if (parity_windows.exists(set)) begin
                foreach (parity_windows[set][i]) begin
                    if (accept_time <= parity_windows[set][i].last && response_time >= parity_windows[set][i].first) begin
                        return 1;
                    end
                end
            end
            return 0;
        endfunction

        // Window way changes: accesses during a change are judged when it ends
        function void begin_way_change(int way, way_state_t to);
            way_from[way] = (way_state[way] == WAY_CHANGING) ? way_to[way] : way_state[way];
            way_to[way] = to;
            way_state[way] = WAY_CHANGING;
            if (to == WAY_RAM && way_from[way] != WAY_RAM) begin
                // Contents of a way that becomes RAM are undefined until written
                for (int line = WINDOW_FIRST_LINE + way * 256; line < WINDOW_FIRST_LINE + way * 256 + 256; line++) begin
                    if (lines.exists(line)) begin
                        lines.delete(line);
                    end
                end
            end
        endfunction

        // Returns 1 when the error bit is right, 0 when wrong; changing ways defer
        function bit judge_window(int way, int port, longint accept_time, longint response_time, bit error, string what);
            l2c_ref_window_check entry;
            if (way_state[way] == WAY_CHANGING) begin
                entry = new;
                entry.way = way;
                entry.port = port;
                entry.accept_time = accept_time;
                entry.response_time = response_time;
                entry.error = error;
                entry.what = what;
                deferred.push_back(entry);
                return 1;
            end
            return error == (way_state[way] == WAY_CACHE);
        endfunction

        // The change took effect between first and last; settle what waited on it
        function int end_way_change(int way, longint first, longint last, ref string why);
            l2c_ref_window_check entry;
            int wrong;
            wrong = 0;
            way_state[way] = way_to[way];
            for (int i = deferred.size() - 1; i >= 0; i--) begin
                entry = deferred[i];
                if (entry.way == way) begin
                    if (entry.response_time < first && entry.error != (way_from[way] == WAY_CACHE)) begin
                        wrong++;
                        why = $sformatf("%s to way %0d (cycles %0d to %0d) before the change: error %0d", entry.what, way,
                                        entry.accept_time, entry.response_time, entry.error);
                    end
                    if (entry.accept_time > last && entry.error != (way_to[way] == WAY_CACHE)) begin
                        wrong++;
                        why = $sformatf("%s to way %0d (cycles %0d to %0d) after the change: error %0d", entry.what, way,
                                        entry.accept_time, entry.response_time, entry.error);
                    end
                    deferred.delete(i);
                end
            end
            return wrong;
        endfunction

        function bit window_usable(int way);
            return way_state[way] == WAY_RAM;
        endfunction

    endclass

endpackage
