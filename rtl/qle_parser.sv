// Ingress parser that turns the ingress beats into NVMe/TCP capsule events in wire order.
module qle_parser (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    input  logic [63:0]  beat_keep,
    input  logic         beat_last,
    input  logic [9:0]   beat_user,
    input  logic [21:0]  beat_stamp,

    input  logic [15:0]  cfg_nvme_port,

    output logic         head_valid,
    output logic         head_kind,
    output logic [25:0]  head_key,
    output logic [6:0]   head_namespace,
    output logic [7:0]   head_opcode,
    output logic [15:0]  head_status,
    output logic [21:0]  head_stamp,
    input  logic         head_pop,

    output logic [1:0]   count_walked,
    output logic [1:0]   count_skipped,
    output logic [1:0]   count_invalid,
    output logic [1:0]   count_lost,
    output logic [1:0]   count_overflow,
    output logic [1:0]   count_events
);

    // ======================================================================
    // BEAT PIPELINE
    // ======================================================================
    // Each data register loads only with a valid beat, so the register of the next
    // stage always holds the beat before, which gives the two-beat window.
    logic         first_valid;
    logic         second_valid;
    logic         third_valid;
    logic         fourth_valid;
    logic [511:0] first_data;
    logic [511:0] second_data;
    logic [511:0] third_data;
    logic [511:0] fourth_data;
    logic [143:0] fifth_tail;          // bytes 46 to 63 of the beat that left stage 4
    logic [21:0]  first_stamp;
    logic [21:0]  second_stamp;
    logic [21:0]  third_stamp;
    logic [21:0]  fourth_stamp;

    logic first_clock;
    logic second_clock;
    logic third_clock;
    logic fourth_clock;
    logic fifth_clock;

    qle_clock_gate u_first_gate (
        .clock      (core_clk),
        .enable     (beat_valid),
        .test_enable(scan_en),
        .gated_clock(first_clock)
    );

    qle_clock_gate u_second_gate (
        .clock      (core_clk),
        .enable     (first_valid),
        .test_enable(scan_en),
        .gated_clock(second_clock)
    );

    qle_clock_gate u_third_gate (
        .clock      (core_clk),
        .enable     (second_valid),
        .test_enable(scan_en),
        .gated_clock(third_clock)
    );

    qle_clock_gate u_fourth_gate (
        .clock      (core_clk),
        .enable     (third_valid),
        .test_enable(scan_en),
        .gated_clock(fourth_clock)
    );

    qle_clock_gate u_fifth_gate (
        .clock      (core_clk),
        .enable     (fourth_valid),
        .test_enable(scan_en),
        .gated_clock(fifth_clock)
    );

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
            third_valid  <= 1'b0;
            fourth_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
            third_valid  <= second_valid;
            fourth_valid <= third_valid;
        end
    end

    always_ff @(posedge first_clock) begin
        first_data  <= beat_data;
        first_stamp <= beat_stamp;
    end

    always_ff @(posedge second_clock) begin
        second_data  <= first_data;
        second_stamp <= first_stamp;
    end

    always_ff @(posedge third_clock) begin
        third_data  <= second_data;
        third_stamp <= second_stamp;
    end

    always_ff @(posedge fourth_clock) begin
        fourth_data  <= third_data;
        fourth_stamp <= third_stamp;
    end

    always_ff @(posedge fifth_clock) begin
        fifth_tail <= fourth_data[511:368];
    end

    // ======================================================================
    // FRAME DECODE
    // ======================================================================
    logic        first_walk;
    logic        first_final;
    logic [7:0]  first_end;
    logic [6:0]  first_search;
    logic        lookup_valid;
    logic [10:0] lookup_connection;
    logic [6:0]  lookup_start;
    logic [6:0]  tail_offset;
    logic        token_valid;
    logic [10:0] token_connection;
    logic [31:0] token_sequence;
    logic        token_syn;
    logic        token_payload;
    logic        token_short;
    logic [6:0]  token_start;
    logic [7:0]  token_end;
    logic [15:0] token_length;

    qle_parser_frame u_frame (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_keep        (beat_keep),
        .beat_last        (beat_last),
        .beat_user        (beat_user),
        .cfg_nvme_port    (cfg_nvme_port),
        .held_data        (first_data),
        .first_valid      (first_valid),
        .first_walk       (first_walk),
        .first_final      (first_final),
        .first_end        (first_end),
        .first_search     (first_search),
        .lookup_valid     (lookup_valid),
        .lookup_connection(lookup_connection),
        .lookup_start     (lookup_start),
        .tail_offset      (tail_offset),
        .token_valid      (token_valid),
        .token_connection (token_connection),
        .token_sequence   (token_sequence),
        .token_syn        (token_syn),
        .token_payload    (token_payload),
        .token_short      (token_short),
        .token_start      (token_start),
        .token_end        (token_end),
        .token_length     (token_length)
    );

    // WALK LIMITS PIPELINE
    logic          second_walk;
    logic          second_final;
    logic [7:0]    second_end;
    logic [128:42] second_ahead;
    logic [4:0]    second_cut_limit;
    logic [10:0]   second_search_block;
    logic [2:0]    second_search_offset;
    logic          third_walk;
    logic          third_final;
    logic [7:0]    third_end;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            second_walk <= 1'b0;
            third_walk  <= 1'b0;
        end else begin
            second_walk <= first_walk;
            third_walk  <= second_walk;
        end
    end

    always_ff @(posedge core_clk) begin
        second_final  <= first_final;
        second_end    <= first_end;
        third_final   <= second_final;
        third_end     <= second_end;
    end

    // The payload end and the search start are also kept decoded, so that each
    // record position reads a flop of its own instead of a compare against a
    // widely loaded value. The cut limit is 8 when no position from 105 lies before
    // the payload end, which includes a payload that goes on.
    always_ff @(posedge core_clk) begin
        for (int k = 42; k <= 128; k++) begin
            second_ahead[k] <= first_end >= 8'(k);
        end
        second_cut_limit <= (first_final && (first_end >= 8'd106)) ? 5'(first_end - 8'd97) : 5'd8;
        for (int b = 0; b < 11; b++) begin
            second_search_block[b] <= first_search[6:3] == 4'(b + 5);
        end
        second_search_offset <= first_search[2:0];
    end

    // ======================================================================
    // PAYLOAD EDGES
    // ======================================================================
    // First seven payload bytes of a segment, in the lookup cycle. The payload starts
    // at 34 plus a multiple of four, so only 17 window positions can hold it.
    logic [695:0] first_window;
    logic [55:0]  head_bytes;
    logic [55:0]  token_head;

    assign first_window = {first_data, second_data[511:328]};

    always_comb begin
        head_bytes = '0;
        for (int m = 0; m < 17; m++) begin
            head_bytes = head_bytes | ({56{lookup_start == 7'(54 + 4 * m)}} & first_window[8*(13 + 4*m) +: 56]);
        end
    end

    always_ff @(posedge core_clk) begin
        if (lookup_valid) begin
            token_head <= head_bytes;
        end
    end

    // Last seven payload bytes, of the segment in the lookup cycle or of the beat in
    // stage 1. When both are needed the segment ends in that beat, at the same place.
    // A beat's tail is read at its payload end even when it is not walked, and used
    // only by the commit of a final beat.
    logic [55:0] tail_bytes;
    logic [55:0] token_tail;
    logic [55:0] second_tail;
    logic [55:0] third_tail;

    qle_parser_extract #(.WINDOW(87), .FIELD(7)) u_tail (
        .window(first_window),
        .offset(tail_offset),
        .field (tail_bytes)
    );

    always_ff @(posedge core_clk) begin
        if (lookup_valid) begin
            token_tail <= tail_bytes;
        end
    end

    always_ff @(posedge second_clock) begin
        second_tail <= tail_bytes;
    end

    always_ff @(posedge third_clock) begin
        third_tail <= second_tail;
    end

    // ======================================================================
    // HEADER RECORDS
    // ======================================================================
    logic [1599:0] records_landing;
    logic [39:0]   records_landing_go;
    logic [207:0]  records_end_header;
    logic [15:0]   records_end_invalid;
    logic [11:0]   records_end_search;
    logic [6:0]    records_cut_capsule;
    logic [2:0]    records_strict_tail;
    logic [22:0]   records_search;

    qle_parser_records u_records (
        .window       ({second_data, third_data[511:328]}),
        .end_ahead    (second_ahead),
        .cut_limit    (second_cut_limit),
        .last         (second_final && second_walk),
        .search_block (second_search_block),
        .search_offset(second_search_offset),
        .landing      (records_landing),
        .landing_go   (records_landing_go),
        .end_header   (records_end_header),
        .end_invalid  (records_end_invalid),
        .end_search   (records_end_search),
        .cut_capsule  (records_cut_capsule),
        .strict_tail  (records_strict_tail),
        .search       (records_search)
    );

    // ======================================================================
    // WALKER AND RESYNC TABLE
    // ======================================================================
    logic        found_present;
    logic [4:0]  found_index;
    logic [31:0] found_expected;
    logic [4:0]  found_cut;
    logic [23:0] found_distance;
    logic        found_header_valid;
    logic        found_response;
    logic        found_capsule;
    logic        found_live;
    logic [1:0]  found_slot;
    logic [55:0] found_tail;
    logic        found_evicted;
    logic        found_dropped;

    logic        held_remove;
    logic [4:0]  held_index;
    logic [31:0] held_expected;
    logic [4:0]  held_cut;
    logic [23:0] held_position;
    logic [7:0]  held_end;
    logic        held_far;
    logic        held_header_valid;
    logic        held_response;
    logic        held_capsule;
    logic        held_live;
    logic [1:0]  held_slot;
    logic [55:0] held_tail;

    logic        commit_valid;
    logic        commit_possible;
    logic        commit_remove;
    logic        commit_hit;
    logic [4:0]  commit_index;
    logic [10:0] commit_connection;
    logic [31:0] commit_expected;
    logic [4:0]  commit_cut;
    logic [23:0] commit_position;
    logic [7:0]  commit_end;
    logic        commit_copy;
    logic [4:0]  commit_copy_index;
    logic [4:0]  copy_index;
    logic [12:0] copy_record;
    logic        commit_far;
    logic        commit_header_valid;
    logic        commit_response;
    logic        commit_capsule;
    logic        commit_live;
    logic [55:0] commit_tail;
    logic [1:0]  commit_lane;

    logic [2:0]  lane_event;
    logic [27:0] lane_position;
    logic [3:0]  lane_response;
    logic [4:0]  lane_merge_count;
    logic [1:0]  lane_merge_slot;
    logic        lane_far;
    logic [6:0]  lane_far_position;
    logic [9:0]  lane_queue_pair;

    logic [15:0] far_now;
    logic [15:0] far_high;
    logic [63:0] merge_data;
    logic [255:0] lane_data;

    logic [1:0]  walker_invalid;
    logic        walker_lost;
    logic        walker_walked;
    logic        walker_skipped;
    logic        table_lost;

    qle_parser_walker u_walker (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .records_load       (second_valid),
        .records_landing    (records_landing),
        .records_landing_go (records_landing_go),
        .records_end_header (records_end_header),
        .records_end_invalid(records_end_invalid),
        .records_end_search (records_end_search),
        .records_cut_capsule(records_cut_capsule),
        .records_strict_tail(records_strict_tail),
        .records_search     (records_search),
        .beat_valid         (third_valid),
        .beat_walk          (third_walk),
        .beat_final         (third_final),
        .beat_end           (third_end),
        .beat_tail          (third_tail),
        .lookup_valid       (lookup_valid),
        .lookup_connection  (lookup_connection),
        .token_valid        (token_valid),
        .token_connection   (token_connection),
        .token_sequence     (token_sequence),
        .token_syn          (token_syn),
        .token_payload      (token_payload),
        .token_short        (token_short),
        .token_start        (token_start),
        .token_end          (token_end),
        .token_length       (token_length),
        .token_head         (token_head),
        .token_tail         (token_tail),
        .found_present      (found_present),
        .found_index        (found_index),
        .found_expected     (found_expected),
        .found_cut          (found_cut),
        .found_distance     (found_distance),
        .found_header_valid (found_header_valid),
        .found_response     (found_response),
        .found_capsule      (found_capsule),
        .found_live         (found_live),
        .found_slot         (found_slot),
        .found_tail         (found_tail),
        .found_evicted      (found_evicted),
        .found_dropped      (found_dropped),
        .held_remove        (held_remove),
        .held_index         (held_index),
        .held_expected      (held_expected),
        .held_cut           (held_cut),
        .held_position      (held_position),
        .held_end           (held_end),
        .held_far           (held_far),
        .held_header_valid  (held_header_valid),
        .held_response      (held_response),
        .held_capsule       (held_capsule),
        .held_live          (held_live),
        .held_slot          (held_slot),
        .held_tail          (held_tail),
        .far_high           (far_high),
        .commit_valid       (commit_valid),
        .commit_possible    (commit_possible),
        .commit_remove      (commit_remove),
        .commit_hit         (commit_hit),
        .commit_index       (commit_index),
        .commit_connection  (commit_connection),
        .commit_expected    (commit_expected),
        .commit_cut         (commit_cut),
        .commit_position    (commit_position),
        .commit_end         (commit_end),
        .commit_copy        (commit_copy),
        .commit_copy_index  (commit_copy_index),
        .commit_far         (commit_far),
        .commit_header_valid(commit_header_valid),
        .commit_response    (commit_response),
        .commit_capsule     (commit_capsule),
        .commit_live        (commit_live),
        .commit_tail        (commit_tail),
        .commit_lane        (commit_lane),
        .copy_index         (copy_index),
        .copy_record        (copy_record),
        .lane_event         (lane_event),
        .lane_position      (lane_position),
        .lane_response      (lane_response),
        .lane_merge_count   (lane_merge_count),
        .lane_merge_slot    (lane_merge_slot),
        .lane_far           (lane_far),
        .lane_far_position  (lane_far_position),
        .lane_queue_pair    (lane_queue_pair),
        .increment_invalid  (walker_invalid),
        .increment_lost     (walker_lost),
        .increment_walked   (walker_walked),
        .increment_skipped  (walker_skipped)
    );

    qle_parser_resync u_resync (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .lookup_valid       (lookup_valid),
        .lookup_connection  (lookup_connection),
        .found_present      (found_present),
        .found_index        (found_index),
        .found_expected     (found_expected),
        .found_cut          (found_cut),
        .found_distance     (found_distance),
        .found_header_valid (found_header_valid),
        .found_response     (found_response),
        .found_capsule      (found_capsule),
        .found_live         (found_live),
        .found_slot         (found_slot),
        .found_tail         (found_tail),
        .found_evicted      (found_evicted),
        .found_dropped      (found_dropped),
        .commit_valid       (commit_valid),
        .commit_possible    (commit_possible),
        .commit_remove      (commit_remove),
        .commit_hit         (commit_hit),
        .commit_index       (commit_index),
        .commit_connection  (commit_connection),
        .commit_expected    (commit_expected),
        .commit_cut         (commit_cut),
        .commit_position    (commit_position),
        .commit_end         (commit_end),
        .commit_copy        (commit_copy),
        .commit_copy_index  (commit_copy_index),
        .commit_far         (commit_far),
        .commit_header_valid(commit_header_valid),
        .commit_response    (commit_response),
        .commit_capsule     (commit_capsule),
        .commit_live        (commit_live),
        .commit_tail        (commit_tail),
        .commit_lane        (commit_lane),
        .held_remove        (held_remove),
        .held_index         (held_index),
        .held_expected      (held_expected),
        .held_cut           (held_cut),
        .held_position      (held_position),
        .held_end           (held_end),
        .held_far           (held_far),
        .held_header_valid  (held_header_valid),
        .held_response      (held_response),
        .held_capsule       (held_capsule),
        .held_live          (held_live),
        .held_slot          (held_slot),
        .held_tail          (held_tail),
        .copy_index         (copy_index),
        .copy_record        (copy_record),
        .lane_data          (lane_data),
        .far_valid          (lane_far),
        .far_now            (far_now),
        .far_high           (far_high),
        .merge_slot         (lane_merge_slot),
        .merge_data         (merge_data),
        .increment_lost     (table_lost)
    );

    // ======================================================================
    // LANES
    // ======================================================================
    // Each lane reads eight bytes from byte 8 of a command header, or byte 20 of a
    // response header. The header of lane k + 1 stands at window position 41 + 24 * k
    // or later, so its shifter covers only the window from there.
    logic [631:0] lane_window;
    logic [63:0]  lane_bytes [4];

    assign lane_window = {fourth_data, fifth_tail[143:24]};

    for (genvar k = 0; k < 4; k++) begin : g_lane
        localparam int BASE = 49 + 24 * k;
        localparam int BITS = (k == 3) ? 5 : ((k == 2) ? 6 : 7);

        logic [7:0]      offset;
        logic [BITS-1:0] relative;

        assign offset   = {1'b0, lane_position[7*k +: 7]} + (lane_response[k] ? 8'd20 : 8'd8);
        assign relative = BITS'(offset - 8'(BASE));

        qle_parser_extract #(.WINDOW(128 - BASE), .FIELD(8), .BITS(BITS)) u_lane (
            .window(lane_window[8*(BASE - 49) +: 8*(128 - BASE)]),
            .offset(relative),
            .field (lane_bytes[k])
        );
    end

    // Lane 1 takes the bytes of a cut header that arrived before this segment.
    logic [63:0] merged_bytes;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic [4:0] index;
            index = (lane_response[0] ? 5'd20 : 5'd8) + 5'(j);
            merged_bytes[8*j +: 8] = (index < lane_merge_count) ? merge_data[8*j +: 8] : lane_bytes[0][8*j +: 8];
        end
    end

    assign lane_data = {lane_bytes[3], lane_bytes[2], lane_bytes[1], merged_bytes};

    // PLEN[23:8] of a header whose next one is at least 256 bytes on.
    logic [15:0] far_bytes;

    qle_parser_extract #(.WINDOW(82), .FIELD(2)) u_far (
        .window({fourth_data, fifth_tail}),
        .offset(lane_far_position - 7'd41),
        .field (far_bytes)
    );

    assign far_now = far_bytes;

    always_ff @(posedge core_clk) begin
        if (lane_far) begin
            far_high <= far_now;
        end
    end

    // EVENTS
    logic [2:0]  event_valid;
    logic [1:0]  event_count;
    logic        event_kind [3];
    logic [15:0] event_command_id [3];
    logic [15:0] event_field [3];
    logic [9:0]  event_queue_pair;
    logic [21:0] event_stamp;
    logic        event_clock;

    qle_clock_gate u_event_gate (
        .clock      (core_clk),
        .enable     (|lane_event),
        .test_enable(scan_en),
        .gated_clock(event_clock)
    );

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            event_valid <= '0;
            event_count <= '0;
        end else begin
            event_valid <= lane_event;
            event_count <= 2'(lane_event[0]) + 2'(lane_event[1]) + 2'(lane_event[2]);
        end
    end

    always_ff @(posedge event_clock) begin
        for (int k = 0; k < 3; k++) begin
            logic [63:0] bytes;
            logic [31:0] namespace_id;
            logic [6:0]  namespace_index;

            bytes           = (k == 0) ? merged_bytes : lane_bytes[k];
            namespace_id    = bytes[63:32];
            namespace_index = ((namespace_id[31:7] == 25'd0) && (namespace_id[6:0] != 7'd0))
                            ? namespace_id[6:0] - 7'd1 : 7'd127;
            event_kind[k]       <= lane_response[k];
            event_command_id[k] <= lane_response[k] ? bytes[15:0] : bytes[31:16];
            event_field[k]      <= lane_response[k] ? bytes[31:16] : {1'b0, namespace_index, bytes[7:0]};
        end
        event_queue_pair <= lane_queue_pair;
        event_stamp      <= fourth_stamp;
    end

    // ======================================================================
    // EVENT FIFO
    // ======================================================================
    logic [1:0]   write_count;
    logic [194:0] write_data;
    logic [1:0]   write_accepted;
    logic [64:0]  head_data;

    // Lanes hold headers in wire order, some without an event, so the events are
    // packed into the write slots here.
    logic [64:0] event_word [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            event_word[k] = {event_kind[k], event_queue_pair, event_command_id[k], event_stamp, event_field[k]};
        end
    end

    always_comb begin
        write_data = '0;
        if (event_valid[0]) begin
            write_data[64:0] = event_word[0];
        end else if (event_valid[1]) begin
            write_data[64:0] = event_word[1];
        end else if (event_valid[2]) begin
            write_data[64:0] = event_word[2];
        end
        if (event_valid[0] && event_valid[1]) begin
            write_data[129:65] = event_word[1];
        end else if ((event_valid[0] ^ event_valid[1]) && event_valid[2]) begin
            write_data[129:65] = event_word[2];
        end
        if (&event_valid) begin
            write_data[194:130] = event_word[2];
        end
    end

    assign write_count = event_count;

    qle_parser_event_fifo u_event_fifo (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_count   (write_count),
        .write_data    (write_data),
        .write_accepted(write_accepted),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop)
    );

    assign head_kind      = head_data[64];
    assign head_key       = head_data[63:38];
    assign head_stamp     = head_data[37:16];
    assign head_namespace = head_data[14:8];
    assign head_opcode    = head_data[7:0];
    assign head_status    = head_data[15:0];

    // COUNTERS
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            count_walked   <= '0;
            count_skipped  <= '0;
            count_invalid  <= '0;
            count_lost     <= '0;
            count_overflow <= '0;
            count_events   <= '0;
        end else begin
            count_walked   <= {1'b0, walker_walked};
            count_skipped  <= {1'b0, walker_skipped};
            count_invalid  <= walker_invalid;
            count_lost     <= {1'b0, walker_lost} + {1'b0, table_lost};
            count_overflow <= write_count - write_accepted;
            count_events   <= write_accepted;
        end
    end

endmodule
