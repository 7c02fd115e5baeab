// Bench common state

`timescale 1ns/1ps

package l2c_tb_pkg;

    // Scoreboard shared by the drivers and monitors
    l2c_ref_pkg::l2c_ref model;

    // Clock of the lookup pipeline, in ns, and the time of its first rising edge
    real period_ns = 12.8;
    real first_edge_ns = 6.4;

    int unsigned seed = 1;
    int errors = 0;
    int error_limit = 30;
    bit verbose = 0;

    // Tag upset request, served by the tag macro model at its next rising edge.
    // With upset_by_tag set, the model flips upset_mask in the valid entry of row
    // upset_row whose tag is upset_tag. Otherwise it takes the first entry of the
    // row whose valid bit is clear.
    bit        upset_pending = 0;
    bit        upset_by_tag = 0;
    int        upset_row = 0;
    int        upset_tag = 0;
    bit [15:0] upset_mask = '0;
    bit        upset_done = 0;
    int        upset_macro = -1;
    int        upset_half = -1;
    bit [15:0] upset_before = '0;
    int        macro_count = 0;

    // One core request and what came back for it
    class core_request;
        bit write;
        bit [23:0] addr;
        bit [15:0] be;
        bit [127:0] wdata;
        int gap;
        int line;
        int expect_error;
        bit check_data;
        longint accept_cycle;
        longint response_cycle;
        bit accepted;
        bit done;
        bit error;
        bit [127:0] rdata;
        l2c_ref_pkg::l2c_ref_write entry;
    endclass

    // One DMA burst, with its beats laid out on lines
    class dma_burst;
        bit write;
        int id;
        bit [23:0] addr;
        int len;
        int size;
        int burst;
        bit [63:0] data[];
        bit [7:0] strb[];
        int beat_line[];
        bit [15:0] beat_bytes[];
        l2c_ref_pkg::l2c_ref_write entries[];
        longint accept_cycle;
        longint last_cycle;
        int beats_done;
        int resp_seen;
        bit done;
        int resp;
    endclass

    // One frame as it left the ring node
    typedef struct {
        logic [15:0] header;
        logic [31:0] data;
        longint ring_cycle;
    } ring_frame_t;

    // Current clk_l2 cycle, counted from the first rising edge
    function automatic longint cycle_now();
        return longint'(($realtime - first_edge_ns) / period_ns);
    endfunction

    // Report a failure and stop after too many. The work is kept in a class so
    // that the simulator does not copy it into every caller.
    class l2c_tb_log;
        static function void fail(string message);
            errors++;
            if (errors <= error_limit) begin
                $display("BENCH FAIL at cycle %0d: %s", cycle_now(), message);
            end
            if (errors == error_limit) begin
                $display("BENCH FAIL: error limit reached");
                $finish;
            end
        endfunction

        static function void note(string message);
            $display("[%0d] %s", cycle_now(), message);
        endfunction
    endclass

    function automatic void fail(string message);
        l2c_tb_log::fail(message);
    endfunction

    function automatic void note(string message);
        l2c_tb_log::note(message);
    endfunction

    // Mix a seed and a key into a well spread 32-bit value
    function automatic int unsigned hash32(int unsigned key, int unsigned salt);
        int unsigned x;
        x = key ^ (salt * 32'h9E3779B9) ^ (seed * 32'h85EBCA6B);
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic bit [15:0] tag_parity_fix(bit [15:0] entry);
        entry[15] = ^entry[14:0];
        return entry;
    endfunction

    // Random helpers on the seeded generator
    function automatic int unsigned random_below(int unsigned limit);
        if (limit == 0) begin
            return 0;
        end
        return $urandom % limit;
    endfunction

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    function automatic bit in_window(bit [23:0] addr);
        return addr[23:14] == 10'h3FF;
    endfunction

    // Builders of core requests, kept out of line
    class l2c_tb_requests;

        static function core_request make(int port, bit write, bit [23:0] addr, bit [15:0] be, bit [127:0] wdata, int gap);
            core_request r;
            r = new;
            r.write = write;
            r.addr = {addr[23:4], 4'($urandom)};
            r.be = write ? be : 16'($urandom);
            r.wdata = write ? wdata : {4{$urandom}};
            r.gap = gap;
            r.line = int'(addr[23:4]);
            r.expect_error = -1;
            r.check_data = 1;
            r.accepted = 0;
            r.done = 0;
            r.entry = null;
            if (write) begin
                if (!model.can_write(port, r.line, be)) begin
                    fail($sformatf("bench: core %0d write to line %05h overlaps a write in flight", port, r.line));
                end
                model.reserve(port, r.line, be);
            end
            return r;
        endfunction

        static function bit [15:0] random_be();
            case (random_below(4))
                0: return 16'hFFFF;
                1: return 16'($urandom);
                2: return 16'h000F << (4 * random_below(4));
                default: return 16'($urandom) & 16'($urandom);
            endcase
        endfunction

        // One random request over a pool of lines and the RAM ways
        static function core_request random_request(int port, ref int pool[$], input int write_percent,
                                                    int window_percent, int gap_max, int ram_ways);
            bit [23:0] addr;
            bit write;
            bit [15:0] be;
            if (ram_ways > 0 && chance(window_percent)) begin
                addr = 24'hFFC000 + random_below(ram_ways) * 24'h1000 + random_below(256) * 16;
            end else begin
                addr = {pool[random_below(pool.size())][19:0], 4'h0};
            end
            write = chance(write_percent);
            be = random_be();
            if (write && !model.can_write(port, int'(addr[23:4]), be)) begin
                write = 0;
            end
            return make(port, write, addr, be, {$urandom, $urandom, $urandom, $urandom},
                        (gap_max > 0) ? random_below(gap_max + 1) : 0);
        endfunction

    endclass

    // Builders of DMA bursts, kept out of line
    class l2c_tb_bursts;

        // Address of one beat of a burst
        static function bit [23:0] beat_address(bit [23:0] addr, int len, int size, int burst, int beat);
            int unsigned bytes;
            int unsigned aligned;
            int unsigned total;
            int unsigned lower;
            bytes = 1 << size;
            aligned = addr & ~(bytes - 1);
            if (burst == 0) begin
                return addr;
            end
            if (burst == 2) begin
                total = bytes * (len + 1);
                lower = addr & ~(total - 1);
                return 24'(lower + ((addr - lower + beat * bytes) % total));
            end
            return (beat == 0) ? addr : 24'(aligned + beat * bytes);
        endfunction

        // Byte lanes that one beat carries
        static function bit [7:0] beat_lanes(bit [23:0] beat_addr, int size);
            int unsigned bytes;
            int unsigned first;
            int unsigned last;
            bit [7:0] lanes;
            bytes = 1 << size;
            first = beat_addr % 8;
            last = ((beat_addr & ~(bytes - 1)) % 8) + bytes - 1;
            lanes = '0;
            for (int lane = 0; lane < 8; lane++) begin
                if (lane >= first && lane <= last) begin
                    lanes[lane] = 1;
                end
            end
            return lanes;
        endfunction

        // Build a burst; data and strobes are filled in for writes
        static function dma_burst make(bit write, int id, bit [23:0] addr, int len, int size, int burst);
            dma_burst b;
            b = new;
            b.write = write;
            b.id = id;
            b.addr = addr;
            b.len = len;
            b.size = size;
            b.burst = burst;
            b.data = new[len + 1];
            b.strb = new[len + 1];
            b.beat_line = new[len + 1];
            b.beat_bytes = new[len + 1];
            b.entries = new[len + 1];
            b.beats_done = 0;
            b.resp_seen = -1;
            b.done = 0;
            b.resp = -1;
            for (int beat = 0; beat <= len; beat++) begin
                bit [23:0] ba;
                bit [7:0] lanes;
                ba = beat_address(addr, len, size, burst, beat);
                lanes = beat_lanes(ba, size);
                b.beat_line[beat] = int'(ba[23:4]);
                b.data[beat] = {$urandom, $urandom};
                b.strb[beat] = write ? (chance(80) ? lanes : (lanes & 8'($urandom))) : lanes;
                b.beat_bytes[beat] = ba[3] ? {b.strb[beat], 8'h00} : {8'h00, b.strb[beat]};
                b.entries[beat] = null;
            end
            return b;
        endfunction

        // Turn a write into a read of the same beats
        static function void make_read(dma_burst b);
            b.write = 0;
            for (int beat = 0; beat <= b.len; beat++) begin
                bit [23:0] ba;
                ba = beat_address(b.addr, b.len, b.size, b.burst, beat);
                b.strb[beat] = beat_lanes(ba, b.size);
                b.beat_bytes[beat] = ba[3] ? {b.strb[beat], 8'h00} : {8'h00, b.strb[beat]};
            end
        endfunction

        // Reserve the bytes of a write, or refuse when another writer holds them
        static function bit try_reserve(dma_burst b);
            if (!b.write || !in_window(b.addr)) begin
                return 1;
            end
            for (int beat = 0; beat <= b.len; beat++) begin
                if (!model.can_write(l2c_ref_pkg::PORT_DMA, b.beat_line[beat], b.beat_bytes[beat])) begin
                    return 0;
                end
            end
            for (int beat = 0; beat <= b.len; beat++) begin
                model.reserve(l2c_ref_pkg::PORT_DMA, b.beat_line[beat], b.beat_bytes[beat]);
            end
            return 1;
        endfunction

        static function void release_burst(dma_burst b);
            if (!b.write || !in_window(b.addr)) begin
                return;
            end
            for (int beat = 0; beat <= b.len; beat++) begin
                model.release_reservation(l2c_ref_pkg::PORT_DMA, b.beat_line[beat], b.beat_bytes[beat]);
            end
        endfunction

        // A whole-line write burst that fills 2 KB of the window
        static function dma_burst window_fill(bit [23:0] addr);
            dma_burst b;
            b = make(1, 0, addr, 255, 3, 1);
            for (int beat = 0; beat < 256; beat++) begin
                b.strb[beat] = 8'hFF;
                b.beat_bytes[beat] = beat[0] ? 16'hFF00 : 16'h00FF;
            end
            return b;
        endfunction

        // One random burst over the RAM ways, with some to cache ways and outside the window
        static function dma_burst random_burst(int ram_ways, int error_percent, int max_len);
            dma_burst b;
            int kind;
            int way;
            int size;
            int len;
            bit [23:0] addr;
            bit write;
            write = chance(50);
            way = (ram_ways > 0 && !chance(error_percent)) ? random_below(ram_ways) : random_below(4);
            size = random_below(4);
            kind = random_below(10);
            if (chance(error_percent / 2 + 1)) begin
                addr = 24'(random_below(24'hFFC000)) & ~24'h7;
                len = random_below(8);
                b = make(write, random_below(16), addr, len, size, 1);
            end else if (kind < 2) begin
                len = 1 << (1 + random_below(4));
                addr = 24'hFFC000 + way * 24'h1000 + (random_below(4096) & ~((len << size) - 1));
                b = make(write, random_below(16), addr, len - 1, size, 2);
            end else if (kind < 3) begin
                addr = 24'hFFC000 + way * 24'h1000 + (random_below(4096) & ~((1 << size) - 1));
                b = make(write, random_below(16), addr, random_below(8), size, 0);
            end else begin
                len = random_below(max_len + 1);
                addr = 24'hFFC000 + way * 24'h1000 + random_below(4096);
                if (kind < 6) begin
                    addr = addr & ~((1 << size) - 1);
                end
                while ((addr & 12'hFFF) + ((len + 1) << size) > 4096) begin
                    len = len / 2;
                    if (len == 0) begin
                        addr = addr & ~24'h7;
                        break;
                    end
                end
                b = make(write, random_below(16), addr, len, size, 1);
            end
            if (!try_reserve(b)) begin
                make_read(b);
            end
            return b;
        endfunction

    endclass

    // Register accesses waiting for the ring master
    class ring_request;
        bit write;
        int index;
        logic [31:0] data;
        int status;
        logic [31:0] rdata;
        bit done;
    endclass

    ring_request ring_requests[$];

endpackage
