// PDU walker that starts each segment from the resync state and follows the header chain to its end.
module qle_parser_walker (
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // records of the beat in stage 2
    input  logic          records_load,
    input  logic [1599:0] records_landing,
    input  logic [39:0]   records_landing_go,
    input  logic [207:0]  records_end_header,
    input  logic [15:0]   records_end_invalid,
    input  logic [11:0]   records_end_search,
    input  logic [6:0]    records_cut_capsule,
    input  logic [2:0]    records_strict_tail,
    input  logic [22:0]   records_search,

    // beat in stage 3
    input  logic          beat_valid,
    input  logic          beat_walk,
    input  logic          beat_final,
    input  logic [7:0]    beat_end,
    input  logic [55:0]   beat_tail,           // last seven payload bytes, last byte highest

    // segment start lookup
    input  logic          lookup_valid,
    input  logic [10:0]   lookup_connection,

    // segment start decision
    input  logic          token_valid,
    input  logic [10:0]   token_connection,
    input  logic [31:0]   token_sequence,
    input  logic          token_syn,
    input  logic          token_payload,
    input  logic          token_short,
    input  logic [6:0]    token_start,
    input  logic [7:0]    token_end,
    input  logic [15:0]   token_length,
    input  logic [55:0]   token_head,          // first seven payload bytes, first byte lowest
    input  logic [55:0]   token_tail,

    // connection state from the table, read the cycle before
    input  logic          found_present,
    input  logic [4:0]    found_index,
    input  logic [31:0]   found_expected,
    input  logic [4:0]    found_cut,
    input  logic [23:0]   found_distance,
    input  logic          found_header_valid,
    input  logic          found_response,
    input  logic          found_capsule,
    input  logic          found_live,
    input  logic [1:0]    found_slot,
    input  logic [55:0]   found_tail,
    input  logic          found_evicted,       // the commit written this cycle replaces the found entry
    input  logic          found_dropped,       // the commit written this cycle takes the found slot

    // commit written this cycle
    input  logic          held_remove,
    input  logic [4:0]    held_index,
    input  logic [31:0]   held_expected,
    input  logic [4:0]    held_cut,
    input  logic [23:0]   held_position,
    input  logic [7:0]    held_end,
    input  logic          held_far,
    input  logic          held_header_valid,
    input  logic          held_response,
    input  logic          held_capsule,
    input  logic          held_live,
    input  logic [1:0]    held_slot,
    input  logic [55:0]   held_tail,

    input  logic [15:0]   far_high,            // PLEN[23:8] of the last header that ran far

    // segment end
    output logic          commit_valid,
    output logic          commit_possible,     // early superset of commit_valid
    output logic          commit_remove,
    output logic          commit_hit,
    output logic [4:0]    commit_index,
    output logic [10:0]   commit_connection,
    output logic [31:0]   commit_expected,
    output logic [4:0]    commit_cut,
    output logic [23:0]   commit_position,     // next header position, the distance being position - end
    output logic [7:0]    commit_end,
    output logic          commit_copy,         // a cut header at window position 105 + copy index
    output logic [4:0]    commit_copy_index,
    output logic          commit_far,
    output logic          commit_header_valid,
    output logic          commit_response,
    output logic          commit_capsule,
    output logic          commit_live,         // a cut header that takes a slot
    output logic [55:0]   commit_tail,
    output logic [1:0]    commit_lane,

    // header fields of a cut header at the end of the last committed beat
    input  logic [4:0]    copy_index,
    output logic [12:0]   copy_record,

    // lanes of the beat entering stage 4
    output logic [2:0]    lane_event,
    output logic [27:0]   lane_position,       // lanes 1 to 4, 7 bits each
    output logic [3:0]    lane_response,
    output logic [4:0]    lane_merge_count,    // saved bytes merged into lane 1
    output logic [1:0]    lane_merge_slot,
    output logic          lane_far,
    output logic [6:0]    lane_far_position,
    output logic [9:0]    lane_queue_pair,

    // counter increments
    output logic [1:0]    increment_invalid,
    output logic          increment_lost,
    output logic          increment_walked,
    output logic          increment_skipped
);

    localparam logic [2:0] MODE_HEADER    = 3'd0;
    localparam logic [2:0] MODE_SEARCH    = 3'd1;
    localparam logic [2:0] MODE_FAR_WAIT  = 3'd2;
    localparam logic [2:0] MODE_FAR_READY = 3'd3;
    localparam logic [2:0] MODE_CUT       = 3'd4;

    // RECORD REGISTERS
    logic        records_clock;
    logic [24:0] landing [64];        // positions 41 to 104
    logic [39:0] landing_go;          // positions 41 to 80
    logic [12:0] end_header [16];     // positions 105 to 120
    logic [15:0] end_invalid;
    logic [11:0] end_search;
    logic [6:0]  cut_capsule;
    logic [2:0]  strict_tail;
    logic [22:0] search;

    qle_clock_gate u_records_gate (
        .clock      (core_clk),
        .enable     (records_load),
        .test_enable(scan_en),
        .gated_clock(records_clock)
    );

    always_ff @(posedge records_clock) begin
        for (int p = 0; p < 64; p++) begin
            landing[p] <= records_landing[25*p +: 25];
        end
        for (int p = 0; p < 16; p++) begin
            end_header[p] <= records_end_header[13*p +: 13];
        end
        end_invalid <= records_end_invalid;
        end_search  <= records_end_search;
        landing_go  <= records_landing_go;
        cut_capsule <= records_cut_capsule;
        strict_tail <= records_strict_tail;
        search      <= records_search;
    end

    // ======================================================================
    // SEGMENT START
    // ======================================================================

    // STATE BEFORE THE SEGMENT
    logic        bypass;
    logic        state_present;
    logic [4:0]  state_index;
    logic [4:0]  state_cut;
    logic [23:0] state_position;
    logic [7:0]  state_end;
    logic        state_far;
    logic        state_header_valid;
    logic        state_response;
    logic        state_capsule;
    logic        state_live;
    logic [1:0]  state_slot;
    logic [55:0] state_tail;

    // The bypass is decided a cycle ahead from the commit, which the table holds in
    // this cycle.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            bypass <= 1'b0;
        end else begin
            bypass <= commit_valid && (commit_connection == (lookup_valid ? lookup_connection : token_connection));
        end
    end

    always_comb begin
        if (bypass) begin
            state_present      = !held_remove;
            state_index        = held_index;
            state_cut          = held_cut;
            state_position     = held_position;
            state_end          = held_end;
            state_far          = held_far;
            state_header_valid = held_header_valid;
            state_response     = held_response;
            state_capsule      = held_capsule;
            state_live         = held_live;
            state_slot         = held_slot;
            state_tail         = held_tail;
        end else begin
            state_present      = found_present && !found_evicted;
            state_index        = found_index;
            state_cut          = found_cut;
            state_position     = found_distance;
            state_end          = 8'd0;
            state_far          = 1'b0;
            state_header_valid = found_header_valid;
            state_response     = found_response;
            state_capsule      = found_capsule;
            state_live         = found_live && !found_dropped;
            state_slot         = found_slot;
            state_tail         = found_tail;
        end
    end

    // DECISION
    logic        held_behind;
    logic        found_behind;
    logic        in_sequence;
    logic        behind;
    logic        start_remove;
    logic        start_walk;
    logic        start_skip;
    logic        cut_saved;

    // Both sequence compares run before the bypass select.
    assign held_behind  = signed'(token_sequence - held_expected) < 0;
    assign found_behind = signed'(token_sequence - found_expected) < 0;
    assign in_sequence  = state_present
                       && (bypass ? (token_sequence == held_expected) : (token_sequence == found_expected));
    assign behind       = state_present && (bypass ? held_behind : found_behind);
    assign start_remove = token_valid && token_syn;
    assign start_walk   = token_valid && !token_syn && token_payload && in_sequence;
    assign start_skip   = token_valid && !token_syn && token_payload && !in_sequence && behind;
    assign cut_saved    = state_present && state_live && (state_cut != 5'd0) && state_capsule;

    // CUT HEADER COMPLETION
    // A header cut after fewer than eight bytes is validated from its saved bytes and
    // the segment's first bytes once its common header is in, and one that fails is
    // searched past from the segment's first byte. A header is saved after eight
    // bytes or more only when valid, and keeps the distance to the header after it.
    logic [4:0]  count;
    logic        count_short;
    logic [7:0]  virtual_position;
    logic        complete;
    logic        header_ready;
    logic [7:0]  merged [8];
    logic        merged_valid;
    logic [23:0] merged_plen;
    logic        virtual_valid;
    logic        virtual_response;
    logic        virtual_capsule;
    logic        start_known;

    assign count            = state_cut;
    assign count_short      = (count != 5'd0) && (count < 5'd8);
    assign virtual_position = {1'b0, token_start} - {3'd0, count};
    assign complete         = ({1'b0, token_length} + {12'd0, count}) >= 17'd24;
    assign header_ready     = ({1'b0, token_length} + {12'd0, count}) >= 17'd8;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            merged[i] = 8'd0;
            for (int n = 1; n < 8; n++) begin
                if (count[2:0] == 3'(n)) begin
                    merged[i] = (i < n) ? state_tail[8*(7 - n + i) +: 8] : token_head[8*(i - n) +: 8];
                end
            end
        end
        case (merged[0])
            8'h00, 8'h01:
                merged_valid = (merged[2] == 8'd128) && ((merged[5] != 8'd0) || (merged[6] != 8'd0) || merged[4][7]);
            8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09:
                merged_valid = (merged[2] == 8'd24) && ((merged[5] != 8'd0) || (merged[6] != 8'd0) || (merged[4] >= 8'd24));
            8'h04:
                merged_valid = (merged[2] == 8'd72) && ((merged[5] != 8'd0) || (merged[6] != 8'd0) || (merged[4] >= 8'd72));
            default:
                merged_valid = 1'b0;
        endcase
        merged_valid = merged_valid && (merged[7] == 8'd0);
        merged_plen  = {merged[6], merged[5], merged[4]};
    end

    assign virtual_valid    = count_short ? merged_valid : state_header_valid;
    assign start_known      = start_walk && !(count_short && !state_live);
    assign virtual_response = count_short ? (merged[0] == 8'h05) : state_response;
    assign virtual_capsule  = count_short ? ((merged[0] == 8'h04) || (merged[0] == 8'h05)) : state_capsule;

    // Segment outcome before the walk of its payload.
    logic start_raw;        // a short header still without its eight common bytes
    logic start_cut;        // the saved header is still not complete
    logic start_event;      // the saved header completes as a capsule
    logic start_invalid;
    logic start_header;     // walk from entry_position
    logic start_find;       // search from the first payload byte

    always_comb begin
        start_raw     = 1'b0;
        start_cut     = 1'b0;
        start_event   = 1'b0;
        start_invalid = 1'b0;
        start_header  = 1'b0;
        start_find    = 1'b0;
        if (start_walk) begin
            if (count == 5'd0) begin
                start_header = 1'b1;
            end else if (count_short && !state_live) begin
                start_find = 1'b1;
            end else if (count_short && !header_ready) begin
                start_raw = 1'b1;
            end else if (count_short && !merged_valid) begin
                start_invalid = 1'b1;
                start_find    = 1'b1;
            end else if (!complete) begin
                start_cut = 1'b1;
            end else begin
                start_event   = state_live && virtual_valid && virtual_capsule;
                start_invalid = !virtual_valid;
                start_header  = virtual_valid;
                start_find    = !virtual_valid;
            end
        end else if (token_valid && !token_syn && token_payload && !in_sequence && !behind) begin
            start_find = 1'b1;
        end
    end

    // ENTRY POSITION
    logic [23:0] entry_position;
    logic [23:0] cut_distance;

    logic [8:0] start_offset;

    assign start_offset   = {2'b00, token_start} - {1'b0, state_end};
    assign entry_position = count_short ? {{16{virtual_position[7]}}, virtual_position} + merged_plen
                                        : state_position + {{15{start_offset[8]}}, start_offset};
    assign cut_distance   = (count_short ? merged_plen - {19'd0, count} : state_position)
                          - (count_short ? {8'd0, token_length} : {8'd0, token_length} + {16'd0, state_end});

    // ======================================================================
    // SHORT SEGMENT
    // ======================================================================
    // A segment whose payload ends before the current half of its first walked beat
    // is finished here. Its bytes lie at window positions 118 to 127 of the beat in
    // stage 3, which this cycle holds no walked beat.

    logic        short_active;
    logic [7:0]  short_end;
    logic [7:0]  short_entry;
    logic        short_entry_far;
    logic [2:0]  short_strict;
    logic        short_found;
    logic [7:0]  short_found_position;
    logic        short_skip;              // the entry header fails on its eight common bytes
    logic [1:0]  short_after;             // strict headers at 55 and 56 after it
    logic        short_cut;
    logic [7:0]  short_cut_position;
    logic [4:0]  short_cut_count;
    logic [12:0] short_cut_record;

    assign short_active    = token_valid && token_short && (start_header || start_find || start_cut || start_raw);
    assign short_end       = token_end;
    assign short_entry_far = state_far || (entry_position[23:8] != 16'd0);
    assign short_entry     = entry_position[7:0];

    always_comb begin
        for (int q = 0; q < 3; q++) begin
            short_strict[q] = strict_tail[q] && (8'(54 + q) >= {1'b0, token_start})
                           && ({1'b0, 8'(54 + q)} + 9'd8 <= {1'b0, short_end});
        end
        short_found          = |short_strict;
        short_found_position = short_strict[0] ? 8'd54 : (short_strict[1] ? 8'd55 : 8'd56);

        // search after a failed entry header
        short_skip = 1'b0;
        for (int q = 54; q < 57; q++) begin
            if (short_entry == 8'(q)) begin
                short_skip = !end_header[q + 64 - 105][10] && (8'(q + 8) <= short_end);
            end
        end
        short_skip = short_skip && start_header && !short_entry_far;
        for (int q = 0; q < 2; q++) begin
            short_after[q] = strict_tail[q + 1] && (8'(55 + q) > short_entry)
                          && ({1'b0, 8'(55 + q)} + 9'd8 <= {1'b0, short_end});
        end

        short_cut          = 1'b0;
        short_cut_position = short_entry;
        if (short_skip) begin
            short_cut          = |short_after;
            short_cut_position = short_after[0] ? 8'd55 : 8'd56;
        end else if (start_header && !short_entry_far && (short_entry < short_end)) begin
            short_cut = 1'b1;
        end else if (start_find && short_found) begin
            short_cut          = 1'b1;
            short_cut_position = short_found_position;
        end
        short_cut_count   = 5'(short_end - short_cut_position);
        short_cut_record  = '0;
        for (int q = 54; q < 64; q++) begin
            if (short_cut_position == 8'(q)) begin
                if (q <= 56) begin
                    short_cut_record = end_header[q + 64 - 105];
                end else begin
                    short_cut_record[11] = cut_capsule[q + 64 - 121];
                end
            end
        end
    end

    // RAW TAIL
    // Saved bytes of a header that is still shorter than eight bytes, last byte highest.
    logic [55:0] raw_tail;

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            raw_tail[8*j +: 8] = token_tail[8*j +: 8];
            for (int l = 1; l < 7; l++) begin
                if ((token_length[2:0] == 3'(l)) && (j < 7 - l)) begin
                    raw_tail[8*j +: 8] = state_tail[8*(j + l) +: 8];
                end
            end
        end
    end

    // Bits 6 to 0 of a position as two one-hot groups, [23:8] and [7:0].
    function automatic logic [23:0] split_hot(input logic [6:0] position);
        logic [23:0] hot;
        hot = '0;
        hot[8 + 32'(position[6:3])] = 1'b1;
        hot[32'(position[2:0])]     = 1'b1;
        return hot;
    endfunction

    // ======================================================================
    // WALK STATE
    // ======================================================================
    logic        loop_active;
    logic        loop_hit;
    logic [4:0]  loop_index;
    logic [10:0] loop_connection;
    logic [31:0] loop_expected;
    logic        loop_walked;
    logic [2:0]  loop_mode;
    logic [23:0] loop_pointer;
    logic [23:0] loop_split;         // loop_pointer[6:3] and [2:0], each one-hot
    logic        loop_virtual;       // saved header completes in a later beat of this segment
    logic        loop_virtual_event;
    logic [7:0]  loop_virtual_position;
    logic [4:0]  loop_virtual_count;
    logic [1:0]  loop_virtual_slot;
    logic        loop_virtual_response;
    logic        loop_virtual_live;
    logic [4:0]  loop_cut_count;     // MODE_CUT: bytes of the saved header at the segment end
    logic        loop_cut_valid;
    logic        loop_cut_capsule;
    logic        loop_cut_far;

    logic        walk_active;
    logic        walk_final;

    assign walk_active = beat_valid && beat_walk && loop_active;
    assign walk_final  = walk_active && beat_final;

    // Saved header due in the stage 3 beat of the decision.
    logic start_due_now;

    assign start_due_now = start_event && !virtual_position[7] && (virtual_position <= 8'd40);

    // ======================================================================
    // LANDING RECORDS
    // ======================================================================
    // The landing at every position and the rest of the chain after it are formed
    // from the records alone, so the walk position only selects among them. A hop
    // from position j reaches position j + 24 or later, because every valid header
    // has a PLEN of at least 24.
    logic [63:0] record_go;
    logic [39:0] record_go_twice;     // the landing after the next hop goes on as well
    logic [63:0] record_target [40];  // one-hot next position of a landing that goes on
    logic [24:0] record_after [40];   // landing after the next hop, positions 65 to 80

    always_comb begin
        record_go = '0;
        for (int j = 0; j < 40; j++) begin
            logic [5:0] high;
            logic [7:0] low;

            record_go[j] = landing_go[j];
            for (int h = 0; h < 6; h++) begin
                high[h] = landing[j][6:3] == 4'(h + 8);
            end
            for (int l = 0; l < 8; l++) begin
                low[l] = landing[j][2:0] == 3'(l);
            end
            record_target[j] = '0;
            for (int i = j + 24; i < 64; i++) begin
                record_target[j][i] = record_go[j] && high[(41 + i) / 8 - 8] && low[(41 + i) % 8];
            end
        end
        for (int j = 0; j < 40; j++) begin
            record_after[j]    = '0;
            record_go_twice[j] = 1'b0;
            for (int i = j + 24; i < 64; i++) begin
                record_after[j]    = record_after[j] | ({25{record_target[j][i]}} & landing[i]);
                record_go_twice[j] = record_go_twice[j] || (record_target[j][i] && record_go[i]);
            end
        end
    end

    // Landing of a search that enters the beat, in the same form.
    logic [24:0] search_record;
    logic        search_go;
    logic [63:0] search_target;

    assign search_record = {search[21], 2'b00, search[18] && search[20], search[18] && search[19],
                            search[17:11], search[10], 2'b11, search[9:0]};
    assign search_go     = search[18] && search[19] && search[22];

    always_comb begin
        search_target = '0;
        for (int i = 24; i < 64; i++) begin
            search_target[i] = search_go && (search[6:0] == 7'(41 + i));
        end
    end

    // CHAIN
    // The first hop is the walk position or the search, the second one the next
    // position of the first landing, and the third one is found from the second hop
    // through record_after.
    logic        walk_header;
    logic        walk_search;
    logic [63:0] first_hot;
    logic [63:0] second_hot;
    logic [24:0] hop_record [3];
    logic [22:0] chain_record;        // landing of the last hop
    logic        hop_active [3];
    logic        hop_invalid [3];
    logic        hop_land [3];        // a valid header at land_position
    logic [6:0]  land_position [3];
    logic        land_response [3];
    logic        land_capsule [3];

    assign walk_header = walk_active && (loop_mode == MODE_HEADER) && (loop_pointer[23:7] == 17'd0)
                      && (loop_pointer[6:0] <= 7'd104);
    assign walk_search = walk_active && (loop_mode == MODE_SEARCH);

    // The walk position arrives decoded. The landings are selected by the mode alone,
    // and the walk and range checks enter only through the hop activity.
    always_comb begin
        logic [63:24] reached;
        logic [24:0]  first_landing;
        logic         first_go;
        logic         first_go_twice;

        for (int j = 0; j < 64; j++) begin
            first_hot[j] = loop_split[8 + (41 + j) / 8] && loop_split[(41 + j) % 8];
        end
        for (int i = 24; i < 64; i++) begin
            reached[i] = 1'b0;
            for (int j = 0; j <= i - 24; j++) begin
                reached[i] = reached[i] || (first_hot[j] && record_target[j][i]);
            end
            second_hot[i] = (loop_mode == MODE_SEARCH) ? search_target[i] : reached[i];
        end
        second_hot[23:0] = '0;

        first_landing  = '0;
        first_go       = 1'b0;
        first_go_twice = 1'b0;
        for (int j = 0; j < 64; j++) begin
            first_landing  = first_landing | ({25{first_hot[j]}} & landing[j]);
            first_go       = first_go || (first_hot[j] && record_go[j]);
            if (j < 40) begin
                first_go_twice = first_go_twice || (first_hot[j] && record_go_twice[j]);
            end
        end
        hop_record[0] = (loop_mode == MODE_SEARCH) ? search_record : first_landing;
        hop_record[1] = '0;
        hop_record[2] = '0;
        for (int i = 24; i < 64; i++) begin
            hop_record[1] = hop_record[1] | ({25{second_hot[i]}} & landing[i]);
            if (i < 40) begin
                hop_record[2] = hop_record[2] | ({25{second_hot[i]}} & record_after[i]);
            end
        end

        // Each hop's activity comes from the first hop, ahead of its landing.
        hop_active[0] = walk_header || walk_search;
        hop_active[1] = (walk_header && first_go) || (walk_search && search_go);
        hop_active[2] = (walk_header && first_go_twice)
                     || (walk_search && |(search_target[39:24] & record_go[39:24]));
        for (int k = 0; k < 3; k++) begin
            hop_land[k]      = hop_active[k] && hop_record[k][20];
            hop_invalid[k]   = hop_active[k] && hop_record[k][23];
            land_position[k] = hop_record[k][19:13];
            land_response[k] = hop_record[k][12];
            land_capsule[k]  = hop_record[k][11];
        end
    end

    // CHAIN END
    // The segment end fields are formed from each hop's landing and then selected by
    // the hop activity, which is known ahead of the landings.
    logic        chain_search_found;
    logic        chain_cut;
    logic [12:0] chain_cut_record;
    logic        chain_beyond;
    logic        chain_far;
    logic        chain_pointer;
    logic [8:0]  chain_pointer_value;  // low bits of the next header position
    logic [23:0] chain_step;           // walk position in the next beat
    logic [6:0]  chain_position;       // last landing
    logic [1:0]  chain_invalid;

    logic [23:0] far_pointer;
    logic        exit_cut;             // a cut header after the last landing
    logic        exit_copy;            // its fields come from the copy of the end records
    logic [6:0]  exit_cut_position;
    logic [4:0]  exit_cut_count;
    logic [4:0]  exit_copy_index;
    logic        exit_copy_response;   // response bytes reach the window only up to position 107
    logic        exit_invalid;         // the cut header fails on its eight common bytes
    logic        exit_drop;            // and the search after it finds no strict header

    logic        hop_exit_cut [3];
    logic        hop_exit_copy [3];
    logic [6:0]  hop_exit_position [3];
    logic [4:0]  hop_exit_count [3];
    logic [4:0]  hop_exit_index [3];
    logic        hop_exit_response [3];
    logic        hop_exit_invalid [3];
    logic        hop_exit_drop [3];
    logic [23:0] hop_step [3];
    logic [23:0] hop_split [3];
    logic [23:0] chain_split;

    // A header walk whose position lies past the beat ends at a cut header when the
    // position is still inside the payload.
    logic idle_copy;

    assign idle_copy = (loop_mode == MODE_HEADER) && beat_final && (loop_pointer[23:7] == 17'd0)
                    && ({1'b0, loop_pointer[6:0]} < beat_end);

    assign chain_search_found = walk_search && search[18] && (search[19] || search[20]);
    assign chain_invalid      = 2'(hop_invalid[0]) + 2'(hop_invalid[1]) + 2'(hop_invalid[2]);
    assign far_pointer        = loop_pointer + {far_high, 8'd0};

    // A cut header from position 105 whose common header fails is passed over. The
    // result gives [6] that failure, [5] a strict header found after it, [4:1] its
    // position - 105 and [0] whether it is a response.
    function automatic logic [6:0] end_skip(input logic [6:0] position, input logic [15:0] invalid_at,
                                            input logic [11:0] strict_at);
        logic [4:0] index;
        logic       invalid;
        logic [5:0] after;

        index   = 5'(position - 7'd105);
        invalid = 1'b0;
        for (int q = 0; q < 16; q++) begin
            if (index == 5'(q)) begin
                invalid = invalid_at[q];
            end
        end
        after = '0;
        if (strict_at[0] && ({1'b0, strict_at[4:1]} > index)) begin
            after = strict_at[5:0];
        end else if (strict_at[6] && ({1'b0, strict_at[10:7]} > index)) begin
            after = strict_at[11:6];
        end
        return {invalid, after[0], after[4:1], after[5]};
    endfunction

    // The search past each end position reads registers only, so it is formed for
    // all sixteen ahead of the chain, and each hop selects its own by position.
    logic [6:0] skip_record [16];
    logic [4:0] skip_count [16];

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            skip_record[q] = end_skip(7'(105 + q), end_invalid, end_search);
            skip_count[q]  = 5'(beat_end - (8'd105 + {4'd0, skip_record[q][4:1]}));
        end
    end

    always_comb begin
        logic [6:0] hop_skip;
        logic [4:0] hop_skip_count;

        for (int k = 0; k < 3; k++) begin
            hop_exit_copy[k]     = hop_record[k][20] && !hop_record[k][9] && hop_record[k][24];
            hop_exit_cut[k]      = hop_record[k][21] || hop_exit_copy[k];
            hop_exit_position[k] = hop_exit_copy[k] ? hop_record[k][6:0] : hop_record[k][19:13];
            hop_exit_count[k]    = hop_exit_copy[k] ? 5'(beat_end - {1'b0, hop_record[k][6:0]})
                                                    : 5'(beat_end - {1'b0, hop_record[k][19:13]});
            hop_exit_index[k]    = hop_exit_copy[k] ? 5'(hop_record[k][6:0] - 7'd105)
                                                    : 5'(hop_record[k][19:13] - 7'd105);
            hop_exit_response[k] = 1'b0;
            for (int q = 105; q < 108; q++) begin
                if (hop_record[k][6:0] == 7'(q)) begin
                    hop_exit_response[k] = end_header[q - 105][12];
                end
            end
            // search past an invalid cut header
            hop_skip       = '0;
            hop_skip_count = '0;
            for (int q = 0; q < 16; q++) begin
                if (5'(hop_record[k][6:0] - 7'd105) == 5'(q)) begin
                    hop_skip       = skip_record[q];
                    hop_skip_count = skip_count[q];
                end
            end
            hop_exit_invalid[k] = hop_exit_copy[k] && hop_skip[6];
            hop_exit_drop[k]    = hop_exit_invalid[k] && !hop_skip[5];
            if (hop_exit_invalid[k]) begin
                hop_exit_copy[k]     = hop_skip[5];
                hop_exit_cut[k]      = hop_skip[5];
                hop_exit_position[k] = 7'd105 + {3'd0, hop_skip[4:1]};
                hop_exit_count[k]    = hop_skip_count;
                hop_exit_index[k]    = {1'b0, hop_skip[4:1]};
                hop_exit_response[k] = hop_skip[0];
            end
            hop_step[k]  = {15'd0, hop_record[k][8:0]} - 24'd64;
            hop_split[k] = split_hot(hop_step[k][6:0]);
        end
    end

    always_comb begin
        logic [1:0] last;
        logic [6:0] idle_skip;

        last = hop_active[2] ? 2'd2 : (hop_active[1] ? 2'd1 : 2'd0);
        chain_record       = hop_record[last][22:0];
        chain_step         = hop_step[last];
        chain_split        = hop_split[last];
        exit_cut           = hop_exit_cut[last];
        exit_copy          = hop_exit_copy[last];
        exit_cut_position  = hop_exit_position[last];
        exit_cut_count     = hop_exit_count[last];
        exit_copy_index    = hop_exit_index[last];
        exit_copy_response = hop_exit_response[last];
        exit_invalid       = hop_exit_invalid[last];
        exit_drop          = hop_exit_drop[last];

        chain_cut           = chain_record[21];
        chain_cut_record    = chain_record[12:0];
        chain_beyond        = chain_record[22];
        chain_far           = chain_record[20] && chain_record[9];
        chain_pointer       = chain_record[20] && !chain_record[9];
        chain_pointer_value = chain_record[8:0];
        chain_position      = chain_record[19:13];

        // Without a hop the walk position lies past the beat.
        if (!hop_active[0]) begin
            chain_cut           = 1'b0;
            chain_beyond        = 1'b0;
            chain_far           = 1'b0;
            chain_pointer       = (loop_mode == MODE_HEADER);
            chain_pointer_value = loop_pointer[8:0];
            chain_step          = loop_pointer - 24'd64;
            chain_split         = split_hot(chain_step[6:0]);
            exit_copy           = idle_copy;
            exit_cut            = exit_copy;
            exit_cut_position   = loop_pointer[6:0];
            exit_cut_count      = 5'(beat_end - {1'b0, loop_pointer[6:0]});
            exit_copy_index     = 5'(loop_pointer[6:0] - 7'd105);
            exit_copy_response  = 1'b0;
            for (int q = 105; q < 108; q++) begin
                if (loop_pointer[6:0] == 7'(q)) begin
                    exit_copy_response = end_header[q - 105][12];
                end
            end

            // search past an invalid cut header
            idle_skip    = end_skip(loop_pointer[6:0], end_invalid, end_search);
            exit_invalid = exit_copy && idle_skip[6];
            exit_drop    = exit_invalid && !idle_skip[5];
            if (exit_invalid) begin
                exit_copy          = idle_skip[5];
                exit_cut           = idle_skip[5];
                exit_cut_position  = 7'd105 + {3'd0, idle_skip[4:1]};
                exit_cut_count     = 5'(beat_end - (8'd105 + {4'd0, idle_skip[4:1]}));
                exit_copy_index    = {1'b0, idle_skip[4:1]};
                exit_copy_response = idle_skip[0];
            end
        end
    end

    // ======================================================================
    // SEGMENT END
    // ======================================================================
    // A cut header after the last hop lies at window positions 105 to 127. Its fields
    // are taken from a copy of those records in the next cycle, off the chain path.

    // COPY OF THE END RECORDS
    logic        copy_clock;
    logic [12:0] copy_header [16];
    logic [6:0]  copy_capsule;

    qle_clock_gate u_copy_gate (
        .clock      (core_clk),
        .enable     (commit_valid && commit_copy),
        .test_enable(scan_en),
        .gated_clock(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        for (int q = 0; q < 16; q++) begin
            copy_header[q] <= end_header[q];
        end
        copy_capsule <= cut_capsule;
    end

    always_comb begin
        copy_record = '0;
        for (int q = 0; q < 23; q++) begin
            if (copy_index == 5'(q)) begin
                copy_record = (q < 16) ? copy_header[q] : {1'b0, copy_capsule[q - 16], 11'd0};
            end
        end
    end

    // ======================================================================
    // LANES
    // ======================================================================
    // Lane k takes the k-th header reached in the beat, a saved header first, and
    // the cut header at the segment end takes the lane after the last hop. The
    // event stage packs the events of lanes 1 to 3 into the FIFO slots.
    logic        walk_virtual_due;
    logic        item_virtual;           // a saved header completes or is cut in lane 1
    logic        item_virtual_event;
    logic [6:0]  item_virtual_position;
    logic        item_virtual_response;
    logic        item_cut;               // a cut header after the last hop
    logic [6:0]  item_cut_position;
    logic        item_cut_response;
    logic [1:0]  item_hops;
    logic        item_merge;
    logic [4:0]  item_merge_count;
    logic [1:0]  item_merge_slot;
    logic        item_far;
    logic [6:0]  item_far_position;
    logic [9:0]  item_queue_pair;

    assign walk_virtual_due = walk_active && loop_virtual && (loop_virtual_position <= 8'd104);

    always_comb begin
        item_virtual          = 1'b0;
        item_virtual_event    = 1'b0;
        item_virtual_position = loop_virtual_position[6:0];
        item_virtual_response = loop_virtual_response;
        item_cut              = 1'b0;
        item_cut_position     = exit_cut_position;
        item_cut_response     = exit_copy ? exit_copy_response : chain_cut_record[12];
        item_hops             = 2'(hop_active[0]) + 2'(hop_active[1]) + 2'(hop_active[2]);
        item_merge            = 1'b0;
        item_merge_count      = loop_virtual_count;
        item_merge_slot       = loop_virtual_slot;
        item_far              = 1'b0;
        item_far_position     = walk_final ? exit_cut_position : chain_position;
        item_queue_pair       = loop_connection[10:1];

        if (token_valid) begin
            // saved header and short segment, in the beat of stage 3
            item_queue_pair       = token_connection[10:1];
            item_merge_count      = count;
            item_merge_slot       = state_slot;
            item_virtual_event    = start_due_now || (short_active && start_event);
            item_virtual          = item_virtual_event || (short_active && start_cut);
            item_virtual_position = 7'(virtual_position + 8'd64);
            item_virtual_response = virtual_response;
            item_merge            = item_virtual && state_live;
            item_cut              = short_active && short_cut;
            item_cut_position     = 7'(short_cut_position + 8'd64);
            item_cut_response     = short_cut_record[12];
            item_hops             = 2'd0;
            item_far              = short_active && short_cut;
            item_far_position     = item_cut_position;
        end else if (walk_active) begin
            item_virtual       = walk_virtual_due || (walk_final && (loop_mode == MODE_CUT));
            item_virtual_event = walk_virtual_due && loop_virtual_event;
            item_merge         = item_virtual && loop_virtual_live;
            item_cut           = walk_final && exit_cut && !chain_cut;
            // A cut header's PLEN[23:8] is read whether or not its eight common bytes
            // arrived, and used only when they did. A cut header and a long PDU at
            // the chain end exclude each other, so the position needs no priority.
            item_far = chain_far || (walk_final && exit_cut);
        end
    end

    logic [2:0]  next_event;
    logic [27:0] next_position;
    logic [3:0]  next_response;
    logic [1:0]  next_cut_lane;

    always_comb begin
        next_event    = '0;
        next_position = '0;
        next_response = '0;
        for (int lane = 0; lane < 4; lane++) begin
            int hop;
            hop = lane - (item_virtual ? 1 : 0);
            if (hop < 0) begin
                next_position[7*lane +: 7] = item_virtual_position;
                next_response[lane]       = item_virtual_response;
                if (lane < 3) begin
                    next_event[lane] = item_virtual_event;
                end
            end else if ((hop < 3) && hop_active[hop]) begin
                next_position[7*lane +: 7] = land_position[hop];
                next_response[lane]       = land_response[hop];
                if (lane < 3) begin
                    next_event[lane] = hop_land[hop] && land_capsule[hop];
                end
            end else begin
                next_position[7*lane +: 7] = item_cut_position;
                next_response[lane]       = item_cut_response;
            end
        end
        // lane of the segment's cut header
        if (item_cut) begin
            next_cut_lane = item_hops + (item_virtual ? 2'd1 : 2'd0);
        end else if (chain_cut) begin
            next_cut_lane = item_hops - 2'd1 + (item_virtual ? 2'd1 : 2'd0);
        end else begin
            next_cut_lane = 2'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            lane_event <= '0;
            lane_far   <= 1'b0;
        end else begin
            lane_event <= next_event;
            lane_far   <= item_far;
        end
    end

    always_ff @(posedge core_clk) begin
        lane_position     <= next_position;
        lane_response     <= next_response;
        lane_merge_count  <= item_merge ? item_merge_count : 5'd0;
        lane_merge_slot   <= item_merge_slot;
        lane_far_position <= item_far_position;
        lane_queue_pair   <= item_queue_pair;
    end

    // ======================================================================
    // COMMIT
    // ======================================================================
    // Segment end of a walk. The chain cases exclude each other, so their fields
    // are merged without priority.
    logic        walk_chain;
    logic        walk_copy;
    logic        walk_cut_header;    // a cut header whose fields are in the chain record
    logic        walk_next;          // the chain ends on a header before the next one
    logic [4:0]  walk_cut;
    logic [23:0] walk_position;
    logic [7:0]  walk_end;
    logic        walk_far;
    logic        walk_header_valid;
    logic        walk_response;
    logic        walk_capsule;
    logic        walk_live;
    logic        walk_remove;

    always_comb begin
        walk_chain      = (loop_mode != MODE_CUT) && (loop_mode != MODE_FAR_WAIT) && (loop_mode != MODE_FAR_READY);
        walk_copy       = walk_chain && exit_copy;
        walk_cut_header = walk_chain && exit_cut && !exit_copy;
        walk_next       = walk_chain && !exit_copy && !exit_cut && !exit_drop && (chain_far || chain_pointer);

        walk_cut          = (walk_chain && exit_cut) ? exit_cut_count : 5'd0;
        walk_position     = ({24{walk_cut_header}} & {15'd0, chain_cut_record[8:0]})
                          | ({24{walk_chain && chain_beyond}} & {17'd0, chain_position})
                          | ({24{walk_next}} & {15'd0, chain_pointer_value});

        // Only a walk without a hop carries the upper bits, so they skip the chain.
        walk_position[23:9] = (!hop_active[0] && (loop_mode == MODE_HEADER) && !idle_copy) ? loop_pointer[23:9] : 15'd0;
        walk_end          = beat_end;
        walk_far          = (walk_cut_header && chain_cut_record[9]) || (walk_next && chain_far);
        walk_header_valid = walk_cut_header && chain_cut_record[10];
        walk_response     = walk_cut_header && chain_cut_record[12];
        walk_capsule      = walk_cut_header && chain_cut_record[11];
        walk_live         = walk_chain && exit_cut;
        walk_remove       = walk_chain && (exit_drop || (!exit_cut && !chain_beyond && !chain_far && !chain_pointer));

        case (loop_mode)
            MODE_CUT: begin
                walk_cut          = loop_cut_count;
                walk_position     = loop_pointer;
                walk_end          = 8'd0;
                walk_far          = loop_cut_far;
                walk_header_valid = loop_cut_valid;
                walk_response     = loop_virtual_response;
                walk_capsule      = loop_cut_capsule;
                walk_live         = loop_virtual_live;
            end
            MODE_FAR_WAIT: begin
                walk_position = loop_pointer;
                walk_far      = 1'b1;
            end
            MODE_FAR_READY: begin
                walk_position = far_pointer;
            end
            default: begin
            end
        endcase
    end

    // The token cases come first, and the walk fields pass a single select.
    logic token_commit;

    assign token_commit = start_remove || start_skip || (token_valid && start_raw) || short_active;

    always_comb begin
        commit_valid        = 1'b0;
        commit_remove       = 1'b0;
        commit_hit          = token_valid ? state_present : loop_hit;
        commit_index        = token_valid ? state_index : loop_index;
        commit_connection   = token_valid ? token_connection : loop_connection;
        commit_expected     = token_valid ? token_sequence + {16'd0, token_length} : loop_expected;
        commit_cut          = 5'd0;
        commit_position     = '0;
        commit_end          = beat_end;
        commit_copy         = 1'b0;
        commit_copy_index   = exit_copy_index;
        commit_far          = 1'b0;
        commit_header_valid = 1'b0;
        commit_response     = 1'b0;
        commit_capsule      = 1'b0;
        commit_live         = 1'b0;
        commit_tail         = token_valid ? token_tail : beat_tail;
        commit_lane         = next_cut_lane;
        increment_walked    = 1'b0;
        increment_skipped   = 1'b0;

        if (walk_final && !token_commit) begin
            commit_valid        = 1'b1;
            increment_walked    = loop_walked || chain_search_found;
            increment_skipped   = !(loop_walked || chain_search_found);
            commit_remove       = walk_remove;
            commit_cut          = walk_cut;
            commit_position     = walk_position;
            commit_end          = walk_end;
            commit_copy         = walk_copy;
            commit_far          = walk_far;
            commit_header_valid = walk_header_valid;
            commit_response     = walk_response;
            commit_capsule      = walk_capsule;
            commit_live         = walk_live;
        end else if (start_remove) begin
            commit_valid  = 1'b1;
            commit_remove = 1'b1;
        end else if (start_skip) begin
            increment_skipped = 1'b1;
        end else if (token_valid && start_raw) begin
            commit_valid     = 1'b1;
            commit_cut       = 5'(count + token_length[4:0]);
            commit_capsule   = state_capsule;
            commit_live      = 1'b1;
            commit_tail      = raw_tail;
            increment_walked = 1'b1;
        end else if (short_active) begin
            commit_valid      = 1'b1;
            commit_end        = short_end;
            increment_walked  = start_known || short_found;
            increment_skipped = !start_known && !short_found;
            if (start_cut) begin
                commit_cut          = 5'(count + token_length[4:0]);
                commit_position     = cut_distance;
                commit_end          = 8'd0;
                commit_far          = state_far;
                commit_header_valid = virtual_valid;
                commit_response     = virtual_response;
                commit_capsule      = virtual_capsule;
                commit_live         = state_live;
            end else if (short_cut) begin
                commit_cut          = short_cut_count;
                commit_position     = {15'd0, short_cut_record[8:0]};
                commit_end          = short_end + 8'd64;
                commit_header_valid = short_cut_record[10];
                commit_response     = short_cut_record[12];
                commit_capsule      = short_cut_record[11];
                commit_live         = 1'b1;
                commit_far          = short_cut_record[9];
            end else if (start_header && !short_skip) begin
                commit_position = entry_position;
                commit_far      = state_far;
            end else begin
                commit_remove = 1'b1;
            end
        end
    end

    assign commit_possible = token_valid || walk_final;

    // ======================================================================
    // LOOP UPDATE
    // ======================================================================
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            loop_active  <= 1'b0;
            loop_virtual <= 1'b0;
        end else if (token_valid) begin
            loop_active  <= !token_short && (start_header || start_find || start_cut);
            loop_virtual <= start_event && !start_due_now;
        end else if (walk_active) begin
            loop_active  <= !beat_final;
            loop_virtual <= loop_virtual && !walk_virtual_due;
        end
    end

    always_ff @(posedge core_clk) begin
        if (token_valid) begin
            loop_connection       <= token_connection;
            loop_hit              <= state_present;
            loop_index            <= state_index;
            loop_expected         <= token_sequence + {16'd0, token_length};
            loop_walked           <= start_known;
            loop_virtual_event    <= start_event;
            loop_virtual_position <= virtual_position;
            loop_virtual_count    <= count;
            loop_virtual_slot     <= state_slot;
            loop_virtual_response <= virtual_response;
            loop_virtual_live     <= state_live;
            loop_cut_count        <= 5'(count + token_length[4:0]);
            loop_cut_valid        <= virtual_valid;
            loop_cut_capsule      <= virtual_capsule;
            loop_cut_far          <= state_far;
            if (start_cut) begin
                loop_mode    <= MODE_CUT;
                loop_pointer <= cut_distance;
                loop_split   <= split_hot(cut_distance[6:0]);
            end else if (start_find) begin
                loop_mode    <= MODE_SEARCH;
                loop_pointer <= '0;
                loop_split   <= split_hot(7'd0);
            end else if (state_far) begin
                loop_mode    <= MODE_FAR_READY;
                loop_pointer <= entry_position;
                loop_split   <= split_hot(entry_position[6:0]);
            end else begin
                loop_mode    <= MODE_HEADER;
                loop_pointer <= entry_position;
                loop_split   <= split_hot(entry_position[6:0]);
            end
        end else if (walk_active) begin
            loop_walked           <= loop_walked || chain_search_found;
            loop_virtual_position <= loop_virtual_position - 8'd64;
            case (loop_mode)
                MODE_CUT: begin
                    loop_mode <= MODE_CUT;
                end
                MODE_FAR_WAIT: begin
                    loop_mode    <= MODE_FAR_READY;
                    loop_pointer <= loop_pointer - 24'd64;
                    loop_split   <= split_hot(loop_pointer[6:0] - 7'd64);
                end
                MODE_FAR_READY: begin
                    loop_mode    <= MODE_HEADER;
                    loop_pointer <= far_pointer - 24'd64;
                    loop_split   <= split_hot(far_pointer[6:0] - 7'd64);
                end
                default: begin
                    if (chain_far) begin
                        loop_mode    <= MODE_FAR_WAIT;
                        loop_pointer <= chain_step;
                        loop_split   <= chain_split;
                    end else if (chain_pointer) begin
                        loop_mode    <= MODE_HEADER;
                        loop_pointer <= chain_step;
                        loop_split   <= chain_split;
                    end else begin
                        loop_mode    <= MODE_SEARCH;
                        loop_pointer <= '0;
                        loop_split   <= split_hot(7'd0);
                    end
                end
            endcase
        end
    end

    // COUNTERS
    always_comb begin
        increment_invalid = token_valid ? {1'b0, start_invalid || (short_active && short_skip)}
                                        : (walk_active ? chain_invalid + {1'b0, walk_final && exit_invalid} : 2'd0);
        increment_lost    = (start_remove || (start_find && !start_walk)) && cut_saved;
    end

endmodule
