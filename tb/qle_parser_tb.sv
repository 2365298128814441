`timescale 1ns/1ps

module qle_parser_tb;

    // CLOCK AND RESET
    real period_ns = 1.25;
    logic core_clk = 1'b0;
    logic rst_n    = 1'b0;
    logic scan_en  = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    int unsigned edges = 0;

    always @(posedge core_clk) begin
        edges <= edges + 1;
    end

    // DEVICE UNDER TEST
    logic         beat_valid = 1'b0;
    logic [511:0] beat_data  = '0;
    logic [63:0]  beat_keep  = '0;
    logic         beat_last  = 1'b0;
    logic [9:0]   beat_user  = '0;
    logic [21:0]  beat_stamp = '0;
    logic [15:0]  cfg_nvme_port = 16'd4420;
    logic         head_valid;
    logic         head_kind;
    logic [25:0]  head_key;
    logic [6:0]   head_namespace;
    logic [7:0]   head_opcode;
    logic [15:0]  head_status;
    logic [21:0]  head_stamp;
    logic         head_pop = 1'b0;
    logic [1:0]   count_walked;
    logic [1:0]   count_skipped;
    logic [1:0]   count_invalid;
    logic [1:0]   count_lost;
    logic [1:0]   count_overflow;
    logic [1:0]   count_events;

    qle_parser dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_keep     (beat_keep),
        .beat_last     (beat_last),
        .beat_user     (beat_user),
        .beat_stamp    (beat_stamp),
        .cfg_nvme_port (cfg_nvme_port),
        .head_valid    (head_valid),
        .head_kind     (head_kind),
        .head_key      (head_key),
        .head_namespace(head_namespace),
        .head_opcode   (head_opcode),
        .head_status   (head_status),
        .head_stamp    (head_stamp),
        .head_pop      (head_pop),
        .count_walked  (count_walked),
        .count_skipped (count_skipped),
        .count_invalid (count_invalid),
        .count_lost    (count_lost),
        .count_overflow(count_overflow),
        .count_events  (count_events)
    );

    // EVENTS AND COUNTERS
    typedef struct {
        bit        kind;
        bit [25:0] key;
        bit [6:0]  name_space;
        bit [7:0]  opcode;
        bit [15:0] status;
        bit [21:0] stamp;
    } event_t;

    bit verbose = 1'b0;
    event_t expected_events[$];
    event_t observed_events[$];

    int model_walked, model_skipped, model_invalid, model_lost;
    int seen_walked, seen_skipped, seen_invalid, seen_lost, seen_overflow, seen_events;
    int errors = 0;
    bit pop_enable = 1'b1;
    int unsigned first_head_edge = 0;

    always @(posedge core_clk) begin
        if (rst_n) begin
            seen_walked   <= seen_walked + count_walked;
            seen_skipped  <= seen_skipped + count_skipped;
            seen_invalid  <= seen_invalid + count_invalid;
            seen_lost     <= seen_lost + count_lost;
            seen_overflow <= seen_overflow + count_overflow;
            seen_events   <= seen_events + count_events;
        end
    end

    // The distributor side: take the head on the falling edge, one per cycle.
    always @(negedge core_clk) begin
        head_pop <= 1'b0;
        if (rst_n && head_valid) begin
            if (first_head_edge == 0) begin
                first_head_edge = edges;
            end
            if (pop_enable) begin
                event_t e;
                e.kind       = head_kind;
                e.key        = head_key;
                e.name_space = head_namespace;
                e.opcode     = head_opcode;
                e.status     = head_status;
                e.stamp      = head_stamp;
                observed_events.push_back(e);
                if (verbose) $display("device %0d: kind %0d key %h stamp %0d", observed_events.size() - 1, e.kind, e.key, e.stamp);
                head_pop <= 1'b1;
            end
        end
    end

    // PDU BUILDERS
    typedef byte unsigned bytes_t[$];

    function automatic void put_le32(ref bytes_t b, input int unsigned value);
        for (int i = 0; i < 4; i++) b.push_back(byte'(value >> (8 * i)));
    endfunction

    function automatic void put_be16(ref bytes_t b, input int unsigned value);
        b.push_back(byte'(value >> 8));
        b.push_back(byte'(value));
    endfunction

    function automatic void put_be32(ref bytes_t b, input int unsigned value);
        put_be16(b, value >> 16);
        put_be16(b, value);
    endfunction

    function automatic bytes_t response_pdu(input int unsigned cid, input int unsigned status);
        bytes_t b;
        b = {8'h05, 8'h00, 8'h18, 8'h00};
        put_le32(b, 24);
        repeat (8) b.push_back(8'h00);
        b.push_back(8'h11);
        b.push_back(8'h22);
        b.push_back(8'h33);
        b.push_back(8'h44);
        b.push_back(byte'(cid));
        b.push_back(byte'(cid >> 8));
        b.push_back(byte'(status));
        b.push_back(byte'(status >> 8));
        return b;
    endfunction

    function automatic bytes_t command_pdu(input int unsigned cid, input int unsigned nsid,
                                           input int unsigned opcode, input int unsigned data);
        bytes_t b;
        b = {8'h04, 8'h00, 8'h48, (data != 0) ? 8'h48 : 8'h00};
        put_le32(b, 72 + data);
        b.push_back(byte'(opcode));
        b.push_back(8'h00);
        b.push_back(byte'(cid));
        b.push_back(byte'(cid >> 8));
        put_le32(b, nsid);
        while (b.size() < 72 + data) b.push_back(byte'($urandom));
        return b;
    endfunction

    function automatic bytes_t data_pdu(input int unsigned length);
        bytes_t b;
        b = {8'h07, 8'h00, 8'h18, 8'h18};
        put_le32(b, 24 + length);
        while (b.size() < 24 + length) b.push_back(byte'($urandom));
        return b;
    endfunction

    // FRAME BUILDER
    typedef struct {
        bit          vlan;
        bit          ipv6;
        int          ip_option_words;
        int          tcp_option_words;
        int unsigned source_port;
        int unsigned destination_port;
        int unsigned sequence_number;
        bit          syn;
        int          trailing;
    } frame_shape_t;

    function automatic bytes_t build_frame(input frame_shape_t s, input bytes_t payload);
        bytes_t f;
        int tcp_length;
        tcp_length = 20 + 4 * s.tcp_option_words;
        repeat (6) f.push_back(8'h02);
        repeat (6) f.push_back(8'h04);
        if (s.vlan) begin
            put_be16(f, 16'h8100);
            put_be16(f, 16'h0123);
        end
        if (s.ipv6) begin
            put_be16(f, 16'h86DD);
            put_be32(f, 32'h6000_0000);
            put_be16(f, tcp_length + payload.size());
            f.push_back(8'd6);
            f.push_back(8'd64);
            repeat (32) f.push_back(8'hA5);
        end else begin
            put_be16(f, 16'h0800);
            f.push_back(byte'(8'h45 + s.ip_option_words));
            f.push_back(8'h00);
            put_be16(f, 20 + 4 * s.ip_option_words + tcp_length + payload.size());
            put_be16(f, 16'h1234);
            put_be16(f, 16'h4000);
            f.push_back(8'd64);
            f.push_back(8'd6);
            put_be16(f, 0);
            put_be32(f, 32'h0A00_0001);
            put_be32(f, 32'h0A00_0002);
            repeat (4 * s.ip_option_words) f.push_back(8'h01);
        end
        put_be16(f, s.source_port);
        put_be16(f, s.destination_port);
        put_be32(f, s.sequence_number);
        put_be32(f, 32'h5555_0000);
        f.push_back(byte'((5 + s.tcp_option_words) << 4));
        f.push_back(s.syn ? 8'h02 : 8'h18);
        put_be16(f, 16'hFFFF);
        put_be16(f, 0);
        put_be16(f, 0);
        repeat (4 * s.tcp_option_words) f.push_back(8'h01);
        foreach (payload[i]) f.push_back(payload[i]);
        repeat (s.trailing) f.push_back(8'hEE);
        while (f.size() < 60) f.push_back(8'h00);
        return f;
    endfunction

    // REFERENCE MODEL: RESYNC TABLE
    typedef struct {
        bit          valid;
        bit [10:0]   connection;
        int unsigned expected;
        longint      distance;
        int          cut;
        byte unsigned saved[23];
        longint      used;
    } entry_t;

    // The saved bytes of a cut header sit in one of four slots shared by all entries.
    // An entry whose slot is taken for another cut header keeps its cut header
    // without those bytes, so it gives no event.
    typedef struct {
        bit     owned;
        int     owner;
        longint used;
    } slot_t;

    entry_t table_model[32];
    slot_t  slot_model[4];
    longint use_clock = 0;
    longint slot_clock = 0;

    function automatic int slot_of(input int i);
        foreach (slot_model[s]) begin
            if (slot_model[s].owned && slot_model[s].owner == i) return s;
        end
        return -1;
    endfunction

    function automatic void slot_release(input int i);
        int s;
        s = slot_of(i);
        if (s >= 0) slot_model[s].owned = 1'b0;
    endfunction

    function automatic int table_find(input bit [10:0] connection);
        foreach (table_model[i]) begin
            if (table_model[i].valid && table_model[i].connection == connection) return i;
        end
        return -1;
    endfunction

    function automatic bit entry_capsule(input int i);
        return (table_model[i].cut > 0) && (slot_of(i) >= 0)
            && ((table_model[i].saved[0] == 8'h04) || (table_model[i].saved[0] == 8'h05));
    endfunction

    function automatic void table_write(input bit [10:0] connection, input int unsigned expected,
                                        input longint distance, input int cut, input byte unsigned saved[23],
                                        input bit live);
        int i;
        int s;
        i = table_find(connection);
        if (i < 0) begin
            longint oldest;
            foreach (table_model[k]) begin
                if (!table_model[k].valid) begin
                    i = k;
                    break;
                end
            end
            if (i < 0) begin
                oldest = 64'h7FFF_FFFF_FFFF_FFFF;
                foreach (table_model[k]) begin
                    if (table_model[k].used < oldest) begin
                        oldest = table_model[k].used;
                        i = k;
                    end
                end
                if (entry_capsule(i)) model_lost++;
                slot_release(i);
                if (verbose) $display("model evicts %0d conn %h", i, table_model[i].connection);
            end
        end
        if (cut > 0 && live) begin
            s = slot_of(i);
            if (s < 0) begin
                longint oldest;
                foreach (slot_model[k]) begin
                    if (s < 0 && !slot_model[k].owned) s = k;
                end
                if (s < 0) begin
                    oldest = 64'h7FFF_FFFF_FFFF_FFFF;
                    foreach (slot_model[k]) begin
                        if (slot_model[k].used < oldest) begin
                            oldest = slot_model[k].used;
                            s = k;
                        end
                    end
                    if (entry_capsule(slot_model[s].owner)) model_lost++;
                    if (verbose) $display("model slot %0d taken from %0d", s, slot_model[s].owner);
                end
            end
            slot_clock++;
            slot_model[s].owned = 1'b1;
            slot_model[s].owner = i;
            slot_model[s].used  = slot_clock;
        end else begin
            slot_release(i);
        end
        use_clock++;
        if (verbose) $display("model commit conn %h expected %h cut %0d distance %0d", connection, expected, cut, distance);
        table_model[i].valid      = 1'b1;
        table_model[i].connection = connection;
        table_model[i].expected   = expected;
        table_model[i].distance   = distance;
        table_model[i].cut        = cut;
        table_model[i].saved      = saved;
        table_model[i].used       = use_clock;
    endfunction

    function automatic void table_remove(input bit [10:0] connection);
        int i;
        i = table_find(connection);
        if (verbose) $display("model commit conn %h remove", connection);
        if (i >= 0) begin
            slot_release(i);
            table_model[i].valid = 1'b0;
        end
    endfunction

    // REFERENCE MODEL: WALK
    byte unsigned walk_payload[$];
    byte unsigned walk_saved[23];
    int           walk_cut;
    bit           walk_live;

    function automatic int walk_byte(input longint position);
        if (position < 0) return walk_saved[walk_cut + position];
        return walk_payload[position];
    endfunction

    function automatic longint word_at(input longint p);
        return longint'(walk_byte(p)) | (longint'(walk_byte(p + 1)) << 8)
             | (longint'(walk_byte(p + 2)) << 16) | (longint'(walk_byte(p + 3)) << 24);
    endfunction

    function automatic bit header_valid_at(input longint p);
        int kind, length;
        longint pdu_length;
        kind   = walk_byte(p);
        length = walk_byte(p + 2);
        pdu_length = word_at(p + 4);
        case (kind)
            0, 1:             if (length != 128) return 0;
            2, 3, 5, 6, 7, 9: if (length != 24) return 0;
            4:                if (length != 72) return 0;
            default:          return 0;
        endcase
        return (pdu_length >= length) && (pdu_length < 64'h100_0000);
    endfunction

    function automatic bit strict_at(input longint p);
        int h[8];
        longint pdu_length;
        for (int k = 0; k < 8; k++) h[k] = walk_byte(p + k);
        pdu_length = word_at(p + 4);
        if (h[0] == 5) begin
            return h[1] == 0 && h[2] == 24 && h[3] == 0 && pdu_length == 24;
        end
        if (h[0] != 4 || (h[1] & 8'hFC) != 0 || h[2] != 8'h48) return 0;
        if (h[3] != 0 && h[3] < 8'h48) return 0;
        if (pdu_length < 72 || pdu_length >= 65536) return 0;
        if (h[3] == 0 && pdu_length != (((h[1] & 1) != 0) ? 76 : 72)) return 0;
        return 1;
    endfunction

    function automatic longint search_from(input longint start, input longint length);
        for (longint s = start; s + 8 <= length; s++) begin
            if (strict_at(s)) return s;
        end
        return -1;
    endfunction

    function automatic void emit(input longint p, input bit [9:0] queue_pair, input int payload_start,
                                 input int unsigned beat_stamps[$]);
        event_t e;
        int kind;
        longint nsid;
        kind = walk_byte(p);
        if (kind != 4 && kind != 5) return;
        if (p < 0 && !walk_live) return;
        e.kind   = (kind == 5);
        e.stamp  = beat_stamps[(payload_start + p + 23) / 64];
        if (kind == 5) begin
            e.key        = {queue_pair, 8'(walk_byte(p + 21)), 8'(walk_byte(p + 20))};
            e.status     = {8'(walk_byte(p + 23)), 8'(walk_byte(p + 22))};
            e.name_space = 7'd127;
            e.opcode     = walk_byte(p + 8);
        end else begin
            nsid         = word_at(p + 12);
            e.key        = {queue_pair, 8'(walk_byte(p + 11)), 8'(walk_byte(p + 10))};
            e.name_space = (nsid >= 1 && nsid <= 127) ? 7'(nsid - 1) : 7'd127;
            e.opcode     = walk_byte(p + 8);
            e.status     = {8'(walk_byte(p + 23)), 8'(walk_byte(p + 22))};
        end
        expected_events.push_back(e);
        if (verbose) $display("model  %0d: kind %0d key %h stamp %0d", expected_events.size() - 1, e.kind, e.key, e.stamp);
    endfunction

    // Walks a segment's payload from p; returns with the table written or removed.
    function automatic void walk_segment(input longint start, input bit [10:0] connection,
                                         input int unsigned expected, input bit [9:0] queue_pair,
                                         input int payload_start, input int unsigned beat_stamps[$]);
        longint p;
        longint length;
        byte unsigned saved[23];
        p = start;
        length = walk_payload.size();
        forever begin
            if (p >= length) begin
                table_write(connection, expected, p - length, 0, saved, 1'b0);
                return;
            end
            // A cut header is judged once its eight common bytes are in.
            if (p + 24 > length && (length - p < 8 || header_valid_at(p))) begin
                for (longint k = 0; k < length - p; k++) saved[k] = walk_byte(p + k);
                table_write(connection, expected, 0, int'(length - p), saved, (p >= 0) || walk_live);
                return;
            end
            if (header_valid_at(p)) begin
                emit(p, queue_pair, payload_start, beat_stamps);
                p = p + word_at(p + 4);
            end else begin
                model_invalid++;
                p = search_from((p + 1 > 0) ? p + 1 : 0, length);
                if (p < 0) begin
                    table_remove(connection);
                    return;
                end
            end
        end
    endfunction

    function automatic void model_frame(input bytes_t f, input bit [9:0] queue_pair, input int unsigned beat_stamps[$]);
        int l3, tcp, payload_start, payload_end, source, destination, ether;
        bit vlan, syn;
        int unsigned sequence_number;
        bit [10:0] connection;
        int i;

        vlan  = (f[12] == 8'h81 && f[13] == 8'h00);
        l3    = vlan ? 18 : 14;
        ether = {f[l3 - 2], f[l3 - 1]};
        if (ether == 16'h0800) begin
            tcp = l3 + 4 * (f[l3] & 15);
            payload_end = l3 + {f[l3 + 2], f[l3 + 3]};
        end else if (ether == 16'h86DD) begin
            tcp = l3 + 40;
            payload_end = l3 + 40 + {f[l3 + 4], f[l3 + 5]};
        end else begin
            return;
        end
        source        = {f[tcp], f[tcp + 1]};
        destination   = {f[tcp + 2], f[tcp + 3]};
        sequence_number      = {f[tcp + 4], f[tcp + 5], f[tcp + 6], f[tcp + 7]};
        payload_start = tcp + 4 * (f[tcp + 12] >> 4);
        syn           = f[tcp + 13][1];
        if (source != cfg_nvme_port && destination != cfg_nvme_port) return;
        if (payload_end > f.size()) payload_end = f.size();
        connection = {queue_pair, source == cfg_nvme_port};
        i = table_find(connection);

        if (verbose) $display("segment qp %0d dir %0d seq %h len %0d entry %0d expected %h cut %0d distance %0d", queue_pair,
                              source == cfg_nvme_port, sequence_number, payload_end - payload_start, i,
                              (i >= 0) ? table_model[i].expected : 0, (i >= 0) ? table_model[i].cut : 0,
                              (i >= 0) ? table_model[i].distance : 0);
        if (syn) begin
            if (i >= 0 && entry_capsule(i)) model_lost++;
            table_remove(connection);
            return;
        end
        if (payload_end <= payload_start) return;

        walk_payload.delete();
        for (int k = payload_start; k < payload_end; k++) walk_payload.push_back(f[k]);
        walk_cut = 0;

        // A cut header of fewer than eight bytes that lost its slot leaves no known
        // position, so its next segment is searched like one out of sequence.
        walk_live = (i >= 0) && (slot_of(i) >= 0);
        if (i >= 0 && sequence_number == table_model[i].expected
                   && !(table_model[i].cut > 0 && table_model[i].cut < 8 && !walk_live)) begin
            model_walked++;
            walk_cut   = table_model[i].cut;
            walk_saved = table_model[i].saved;
            walk_segment((walk_cut > 0) ? -walk_cut : table_model[i].distance, connection,
                         sequence_number + walk_payload.size(), queue_pair, payload_start, beat_stamps);
        end else if (i >= 0 && int'(sequence_number - table_model[i].expected) < 0) begin
            model_skipped++;
        end else begin
            longint s;
            if (i >= 0 && entry_capsule(i)) model_lost++;
            s = search_from(0, walk_payload.size());
            if (s < 0) begin
                model_skipped++;
                table_remove(connection);
            end else begin
                model_walked++;
                walk_segment(s, connection, sequence_number + walk_payload.size(), queue_pair,
                             payload_start, beat_stamps);
            end
        end
    endfunction

    // STREAM DRIVER
    // Beats are driven on the falling edge, as the ingress register would hold them.
    task automatic send_frame(input bytes_t f, input bit [9:0] queue_pair, input int gap = 0);
        int unsigned beat_stamps[$];
        int beats;
        beats = (f.size() + 63) / 64;
        for (int k = 0; k < beats; k++) begin
            @(negedge core_clk);
            beat_valid = 1'b1;
            beat_user  = queue_pair;
            beat_last  = (k == beats - 1);
            beat_stamp = 22'(edges);
            beat_stamps.push_back(edges);
            for (int n = 0; n < 64; n++) begin
                int index;
                index = 64 * k + n;
                beat_data[8*n +: 8] = (index < f.size()) ? f[index] : 8'h00;
                beat_keep[n]        = (index < f.size());
            end
        end
        @(negedge core_clk);
        beat_valid = 1'b0;
        beat_last  = 1'b0;
        if (verbose) $display("frame %0d bytes qp %0d stamps %p", f.size(), queue_pair, beat_stamps);
        model_frame(f, queue_pair, beat_stamps);
        repeat (gap) @(negedge core_clk);
    endtask

    // CONNECTIONS
    typedef struct {
        bit [9:0]    queue_pair;
        bit          from_target;
        int unsigned sequence_number;
        bytes_t      stream;
        frame_shape_t shape;
        bytes_t      last_payload;
        int unsigned last_sequence;
    } connection_t;

    connection_t connections[64];

    function automatic void connection_open(input int n, input bit [9:0] queue_pair, input bit from_target,
                                            input int unsigned sequence_number);
        connections[n].queue_pair  = queue_pair;
        connections[n].from_target = from_target;
        connections[n].sequence_number    = sequence_number;
        connections[n].stream.delete();
        connections[n].shape = '{default: 0};
        connections[n].shape.source_port      = from_target ? 4420 : 40000 + n;
        connections[n].shape.destination_port = from_target ? 40000 + n : 4420;
    endfunction

    function automatic void queue_bytes(input int n, input bytes_t b);
        foreach (b[i]) connections[n].stream.push_back(b[i]);
    endfunction

    task automatic send_segment(input int n, input int size, input int gap = 0);
        bytes_t payload;
        frame_shape_t s;
        for (int i = 0; i < size && connections[n].stream.size() > 0; i++) begin
            payload.push_back(connections[n].stream.pop_front());
        end
        s = connections[n].shape;
        s.sequence_number = connections[n].sequence_number;
        connections[n].last_payload  = payload;
        connections[n].last_sequence = connections[n].sequence_number;
        connections[n].sequence_number += payload.size();
        send_frame(build_frame(s, payload), connections[n].queue_pair, gap);
    endtask

    task automatic resend_segment(input int n, input int gap = 0);
        frame_shape_t s;
        s = connections[n].shape;
        s.sequence_number = connections[n].last_sequence;
        send_frame(build_frame(s, connections[n].last_payload), connections[n].queue_pair, gap);
    endtask

    task automatic send_syn(input int n, input int unsigned sequence_number);
        frame_shape_t s;
        bytes_t empty;
        s = connections[n].shape;
        s.sequence_number = sequence_number;
        s.syn = 1'b1;
        connections[n].sequence_number = sequence_number + 1;
        send_frame(build_frame(s, empty), connections[n].queue_pair, 2);
    endtask

    // Responses, commands with and without data, and data PDUs, in a random mix.
    function automatic void queue_mix(input int n, input int count, input int unsigned cid_base);
        for (int i = 0; i < count; i++) begin
            case ($urandom_range(0, 5))
                0, 1:    queue_bytes(n, response_pdu(cid_base + i, $urandom_range(0, 65535)));
                2:       queue_bytes(n, command_pdu(cid_base + i, $urandom_range(0, 200), $urandom_range(0, 255), 0));
                3:       queue_bytes(n, command_pdu(cid_base + i, $urandom_range(1, 127), 8'h01, 4 * $urandom_range(1, 40)));
                4:       queue_bytes(n, data_pdu($urandom_range(0, 700)));
                default: queue_bytes(n, command_pdu(cid_base + i, 1, 8'h02, 0));
            endcase
        end
    endfunction

    // TESTS
    task automatic test_dense();
        bytes_t payload;
        frame_shape_t s;
        connection_open(0, 10'd5, 1'b1, 32'h1000);
        for (int f = 0; f < 6; f++) begin
            payload.delete();
            for (int i = 0; i < 60; i++) begin
                bytes_t r;
                r = response_pdu(60 * f + i, i);
                foreach (r[k]) payload.push_back(r[k]);
            end
            s = connections[0].shape;
            s.sequence_number = connections[0].sequence_number;
            connections[0].sequence_number += payload.size();
            send_frame(build_frame(s, payload), 10'd5, 40);
        end
    endtask

    task automatic test_overflow();
        bytes_t payload;
        frame_shape_t s;
        pop_enable = 1'b0;
        connection_open(0, 10'd7, 1'b1, 32'h2000);
        for (int f = 0; f < 2; f++) begin
            payload.delete();
            for (int i = 0; i < 60; i++) begin
                bytes_t r;
                r = response_pdu(60 * f + i, 0);
                foreach (r[k]) payload.push_back(r[k]);
            end
            s = connections[0].shape;
            s.sequence_number = connections[0].sequence_number;
            connections[0].sequence_number += payload.size();
            send_frame(build_frame(s, payload), 10'd7, 0);
        end
        repeat (20) @(negedge core_clk);
        pop_enable = 1'b1;
    endtask

    task automatic test_resync();
        // TSO-cut command bursts on two connections, interleaved
        connection_open(0, 10'd3, 1'b0, 32'h0000_1000);
        connection_open(1, 10'd9, 1'b0, 32'hFFFF_F000);
        for (int i = 0; i < 40; i++) queue_bytes(0, command_pdu(i, 1 + i % 4, 8'h02, 0));
        for (int i = 0; i < 40; i++) queue_bytes(1, command_pdu(100 + i, 3, 8'h01, 0));
        send_segment(0, 1448);
        send_segment(1, 1448);
        send_segment(0, 1448);
        send_segment(1, 1448);

        // a retransmitted segment is skipped
        queue_mix(0, 30, 200);
        send_segment(0, 1000);
        resend_segment(0);
        send_segment(0, 1000, 3);

        // headers cut at several positions, completed from the next segment
        connection_open(2, 10'd20, 1'b1, 32'h7000_0000);
        for (int cut = 1; cut <= 23; cut++) begin
            queue_bytes(2, response_pdu(cut, cut));
            queue_bytes(2, command_pdu(cut + 64, 5, 8'h02, 0));
            send_segment(2, 24 + 72 + cut, 2);
        end
        send_segment(2, 2000, 2);

        // more than 32 active connections
        for (int n = 10; n < 50; n++) begin
            connection_open(n, 10'(n + 100), n[0], 32'(n * 7919));
            queue_mix(n, 12, 16 * n);
        end
        for (int round = 0; round < 3; round++) begin
            for (int n = 10; n < 50; n++) begin
                send_segment(n, $urandom_range(60, 400));
            end
        end

        // reconnect with a lower initial sequence_number number
        send_syn(2, 32'h0000_0100);
        queue_mix(2, 10, 500);
        send_segment(2, 300);
        send_segment(2, 300, 3);
    endtask

    task automatic test_formats();
        frame_shape_t s;
        bytes_t payload;
        bytes_t junk;
        // payload start in beat 0, 1 and 2, IPv6 and VLAN
        for (int shape = 0; shape < 8; shape++) begin
            connection_open(shape, 10'(300 + shape), shape[0], 32'(shape * 1000));
            connections[shape].shape.vlan             = shape[1];
            connections[shape].shape.ipv6             = (shape == 4) || (shape == 5);
            connections[shape].shape.ip_option_words  = (shape >= 6) ? 10 : 0;
            connections[shape].shape.tcp_option_words = (shape >= 6) ? 10 : 3 * shape[2];
            queue_mix(shape, 20, 64 * shape);
            send_segment(shape, 500);
            send_segment(shape, 700, 1);
            send_segment(shape, 2000, 2);
        end

        // Ethernet padding after a short segment, then the rest
        connection_open(8, 10'd400, 1'b1, 32'h10);
        queue_bytes(8, response_pdu(7, 1));
        queue_bytes(8, response_pdu(8, 2));
        send_segment(8, 4, 3);
        send_segment(8, 30, 3);
        send_segment(8, 100, 3);

        // a frame on another port passes through
        s = '{default: 0};
        s.source_port = 80;
        s.destination_port = 8080;
        payload = response_pdu(9, 9);
        send_frame(build_frame(s, payload), 10'd401, 1);

        // invalid headers end the walk and the search resumes
        connection_open(9, 10'd402, 1'b1, 32'h100);
        queue_bytes(9, response_pdu(1, 1));
        junk = {8'h05, 8'h00, 8'h19, 8'h00, 8'h30, 8'h00, 8'h00, 8'h00};
        repeat (30) junk.push_back(8'h00);
        queue_bytes(9, junk);
        queue_bytes(9, response_pdu(2, 2));
        queue_bytes(9, response_pdu(3, 3));
        send_segment(9, 200, 2);
        queue_bytes(9, response_pdu(4, 4));
        queue_bytes(9, junk);
        for (int i = 0; i < 10; i++) queue_bytes(9, response_pdu(10 + i, i));
        send_segment(9, 400, 2);
    endtask

    task automatic test_latency();
        frame_shape_t s;
        bytes_t payload;
        int unsigned accept_edge;
        connection_open(0, 10'd11, 1'b1, 32'h500);
        s = connections[0].shape;
        s.sequence_number = 32'h500;
        payload = response_pdu(77, 0);
        repeat (10) @(negedge core_clk);
        first_head_edge = 0;
        accept_edge = edges + 2;
        send_frame(build_frame(s, payload), 10'd11, 20);
        $display("FIGURE parser_latency_edges %0d", first_head_edge - accept_edge);
        if (first_head_edge == 0 || first_head_edge - accept_edge > 6) begin
            $display("latency: head_valid after %0d edges, budget 6", first_head_edge - accept_edge);
            errors++;
        end
    endtask

    task automatic test_random();
        bytes_t junk;
        for (int n = 0; n < 40; n++) begin
            connection_open(n, 10'(500 + n), n[0], $urandom);
            connections[n].shape.vlan             = $urandom_range(0, 1);
            connections[n].shape.ipv6             = ($urandom_range(0, 3) == 0);
            connections[n].shape.ip_option_words  = connections[n].shape.ipv6 ? 0 : $urandom_range(0, 10);
            connections[n].shape.tcp_option_words = $urandom_range(0, 10);
            queue_mix(n, 60, 1000 * n);
        end
        junk = {8'h04, 8'h00, 8'h47, 8'h00, 8'h48, 8'h00, 8'h00, 8'h00};
        repeat (20) junk.push_back(8'h00);
        for (int i = 0; i < 400; i++) begin
            int n;
            int gap;
            n = (i < 200) ? $urandom_range(0, 7) : $urandom_range(0, 39);
            gap = $urandom_range(0, 2);
            if (connections[n].stream.size() < 200) queue_mix(n, 20, $urandom);
            case ($urandom_range(0, 40))
                0:       resend_segment(n, gap);
                1:       queue_bytes(n, junk);
                2: begin
                    send_syn(n, $urandom);
                    connections[n].stream.delete();
                    queue_mix(n, 20, $urandom);
                end
                3: begin
                    frame_shape_t s;
                    s = '{default: 0};
                    s.source_port = 443;
                    s.destination_port = 55000;
                    send_frame(build_frame(s, response_pdu(1, 1)), 10'(500 + n), gap);
                end
                4, 5, 6: send_segment(n, $urandom_range(1, 30), gap);
                default: send_segment(n, $urandom_range(24, 1448), gap);
            endcase
        end
    endtask

    // CHECK
    // A completion carries no namespace or opcode, and an insert no status.
    function automatic bit same_event(input event_t a, input event_t b);
        if (a.kind != b.kind || a.key != b.key || a.stamp != b.stamp) return 0;
        if (a.kind) return a.status == b.status;
        return (a.name_space == b.name_space) && (a.opcode == b.opcode);
    endfunction

    function automatic void check();
        int count;
        count = observed_events.size();
        if (expected_events.size() != count) begin
            $display("events: observed %0d, expected %0d", count, expected_events.size());
            errors++;
            if (expected_events.size() < count) count = expected_events.size();
        end
        for (int i = 0; i < count; i++) begin
            if (!same_event(observed_events[i], expected_events[i])) begin
                $display("event %0d: observed kind %0d key %h ns %0d op %h status %h stamp %0d",
                         i, observed_events[i].kind, observed_events[i].key, observed_events[i].name_space,
                         observed_events[i].opcode, observed_events[i].status, observed_events[i].stamp);
                $display("event %0d: expected kind %0d key %h ns %0d op %h status %h stamp %0d",
                         i, expected_events[i].kind, expected_events[i].key, expected_events[i].name_space,
                         expected_events[i].opcode, expected_events[i].status, expected_events[i].stamp);
                errors++;
                break;
            end
        end
        if (seen_walked != model_walked || seen_skipped != model_skipped
            || seen_invalid != model_invalid || seen_lost != model_lost) begin
            $display("counters: walked %0d/%0d skipped %0d/%0d invalid %0d/%0d lost %0d/%0d",
                     seen_walked, model_walked, seen_skipped, model_skipped,
                     seen_invalid, model_invalid, seen_lost, model_lost);
            errors++;
        end
    endfunction

    // MAIN
    string test_name;
    int unsigned seed;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "dense";
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        repeat (5) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (3) @(negedge core_clk);

        case (test_name)
            "dense":    test_dense();
            "overflow": test_overflow();
            "resync":   test_resync();
            "formats":  test_formats();
            "latency":  test_latency();
            default:    test_random();
        endcase
        repeat (200) @(negedge core_clk);

        if (test_name == "overflow") begin
            if (seen_overflow != expected_events.size() - 48 || observed_events.size() != 48) begin
                $display("overflow: dropped %0d, kept %0d, offered %0d", seen_overflow,
                         observed_events.size(), expected_events.size());
                errors++;
            end
            expected_events = expected_events[0:47];
        end else if (seen_overflow != 0) begin
            $display("overflow: %0d events dropped", seen_overflow);
            errors++;
        end
        check();
        $display("FIGURE events %0d", seen_events);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(200us);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
