// Resync table of 32 connections, replaced least recently written, with four shared slots for cut headers.
module qle_parser_resync (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // lookup, one cycle before the segment start decision
    input  logic         lookup_valid,
    input  logic [10:0]  lookup_connection,
    output logic         found_present,
    output logic [4:0]   found_index,
    output logic [31:0]  found_expected,
    output logic [4:0]   found_cut,
    output logic [23:0]  found_distance,
    output logic         found_header_valid,
    output logic         found_response,
    output logic         found_capsule,
    output logic         found_live,
    output logic [1:0]   found_slot,
    output logic [55:0]  found_tail,
    output logic         found_evicted,
    output logic         found_dropped,

    // segment end
    input  logic         commit_valid,
    input  logic         commit_possible,
    input  logic         commit_remove,
    input  logic         commit_hit,          // the connection holds an entry, commit_index
    input  logic [4:0]   commit_index,
    input  logic [10:0]  commit_connection,
    input  logic [31:0]  commit_expected,
    input  logic [4:0]   commit_cut,
    input  logic [23:0]  commit_position,
    input  logic [7:0]   commit_end,
    input  logic         commit_copy,
    input  logic [4:0]   commit_copy_index,
    input  logic         commit_far,
    input  logic         commit_header_valid,
    input  logic         commit_response,
    input  logic         commit_capsule,
    input  logic         commit_live,
    input  logic [55:0]  commit_tail,
    input  logic [1:0]   commit_lane,

    // commit held for one cycle while the table takes it
    output logic         held_remove,
    output logic [4:0]   held_index,          // entry the held commit writes
    output logic [31:0]  held_expected,
    output logic [4:0]   held_cut,
    output logic [23:0]  held_position,
    output logic [7:0]   held_end,
    output logic         held_far,
    output logic         held_header_valid,
    output logic         held_response,
    output logic         held_capsule,
    output logic         held_live,
    output logic [1:0]   held_slot,
    output logic [55:0]  held_tail,

    // header fields of a cut header from the walker's copy
    output logic [4:0]   copy_index,
    input  logic [12:0]  copy_record,

    // lanes of the cycle the commit is held
    input  logic [255:0] lane_data,
    input  logic         far_valid,
    input  logic [15:0]  far_now,
    input  logic [15:0]  far_high,

    input  logic [1:0]   merge_slot,
    output logic [63:0]  merge_data,

    output logic         increment_lost
);

    // HELD COMMIT
    logic        held_valid;
    logic        held_clock;
    logic [1:0]  held_lane;
    logic        held_hit;
    logic [10:0] held_connection;
    logic        held_copy;
    logic [4:0]  held_cut_given;
    logic [23:0] held_position_given;
    logic        held_far_given;
    logic        held_header_valid_given;
    logic        held_response_given;
    logic        held_capsule_given;

    // The held fields load on an early superset of commit_valid, because they are
    // read only while held_valid is set.
    qle_clock_gate u_held_gate (
        .clock      (core_clk),
        .enable     (commit_possible),
        .test_enable(scan_en),
        .gated_clock(held_clock)
    );

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= commit_valid;
        end
    end

    always_ff @(posedge held_clock) begin
        held_remove       <= commit_remove;
        held_hit          <= commit_hit;
        held_connection   <= commit_connection;
        held_expected     <= commit_expected;
        held_cut_given          <= commit_cut;
        held_position_given     <= commit_position;
        held_end                <= commit_end;
        held_copy               <= commit_copy;
        copy_index              <= commit_copy_index;
        held_far_given          <= commit_far;
        held_header_valid_given <= commit_header_valid;
        held_response_given     <= commit_response;
        held_capsule_given      <= commit_capsule;
        held_live               <= commit_live;
        held_tail         <= commit_tail;
        held_lane         <= commit_lane;
    end

    // A cut header after the last hop of the segment takes its fields from the copy.
    always_comb begin
        held_cut          = held_cut_given;
        held_position     = held_position_given;
        held_far          = held_far_given && ((held_cut_given == 5'd0) || (held_cut_given >= 5'd8));
        held_header_valid = held_header_valid_given;
        held_response     = held_response_given;
        held_capsule      = held_capsule_given;
        if (held_copy) begin
            held_position     = {15'd0, copy_record[8:0]};
            held_far          = copy_record[9] && (held_cut_given >= 5'd8);
            held_header_valid = copy_record[10];
            held_response     = copy_record[12];
            held_capsule      = copy_record[11];
        end
    end

    // ENTRIES
    logic        entry_valid      [32];
    logic [4:0]  entry_rank       [32];
    logic [10:0] entry_connection [32];
    logic [31:0] entry_expected   [32];
    logic [4:0]  entry_cut        [32];
    logic [23:0] entry_distance   [32];
    logic        entry_header_valid [32];
    logic        entry_response   [32];
    logic        entry_capsule    [32];
    logic [1:0]  entry_slot       [32];

    // SLOTS
    logic        slot_owned   [4];
    logic [4:0]  slot_owner   [4];
    logic        slot_capsule [4];
    logic [1:0]  slot_rank    [4];
    logic [63:0] slot_data    [4];

    // WRITE TARGET
    // The held commit brings its target entry and that entry's rank in registers, so
    // the rank update of every entry waits for no 32-way read. Both are formed in the
    // commit cycle from the table as the held write of that cycle leaves it.
    logic [31:0] target;
    logic [4:0]  target_rank;
    logic [4:0]  target_index;
    logic [4:0]  victim_index;
    logic        victim_valid;
    logic        write_now;
    logic        remove_now;
    logic        evicting;

    logic [4:0]  next_index;
    logic [4:0]  next_victim;
    logic [31:0] next_valid;
    logic [4:0]  next_rank [32];
    logic [4:0]  next_target_index;
    logic [4:0]  next_target_rank;

    always_comb begin
        next_index = '0;
        write_now  = held_valid && !held_remove;
        remove_now = held_valid && held_remove && held_hit;
        for (int i = 0; i < 32; i++) begin
            next_index = next_index | ({5{entry_rank[i] == 5'd30}} & 5'(i));
        end
        evicting = write_now && !held_hit && victim_valid;
    end

    // Valid bit and rank after the held write
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            next_valid[i] = entry_valid[i];
            if (target[i] && write_now) begin
                next_valid[i] = 1'b1;
            end else if (target[i] && remove_now) begin
                next_valid[i] = 1'b0;
            end
            next_rank[i] = entry_rank[i];
            if (write_now) begin
                if (target[i]) begin
                    next_rank[i] = 5'd0;
                end else if (entry_rank[i] < target_rank) begin
                    next_rank[i] = entry_rank[i] + 5'd1;
                end
            end else if (remove_now) begin
                if (target[i]) begin
                    next_rank[i] = 5'd31;
                end else if (entry_rank[i] > target_rank) begin
                    next_rank[i] = entry_rank[i] - 5'd1;
                end
            end
        end
    end

    // The index and valid bit of the rank 31 entry are kept in registers, off the slot
    // choice and segment decision paths.
    always_comb begin
        next_victim = victim_index;
        if (write_now && (target_rank == 5'd31)) begin
            next_victim = next_index;
        end else if (remove_now) begin
            next_victim = target_index;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            victim_index <= 5'd31;
            victim_valid <= 1'b0;
        end else begin
            victim_index <= next_victim;
            victim_valid <= next_valid[next_victim];
        end
    end

    // A new connection takes the rank 31 entry, so its rank needs no read.
    assign next_target_index = commit_hit ? commit_index : next_victim;
    assign next_target_rank  = commit_hit ? next_rank[commit_index] : 5'd31;

    always_ff @(posedge held_clock) begin
        target_index <= next_target_index;
        target_rank  <= next_target_rank;
        for (int i = 0; i < 32; i++) begin
            target[i] <= next_target_index == 5'(i);
        end
    end

    // SLOT CHOICE
    // A cut header reuses its connection's slot, else takes a free slot, else the
    // least recently written one, whose own cut header is then lost.
    logic       need_slot;
    logic [3:0] owned_by_target;
    logic [3:0] owned_by_victim;
    logic [3:0] free_now;
    logic [1:0] chosen;
    logic       chosen_lost;
    logic       evict_lost;
    logic [3:0] released;

    always_comb begin
        need_slot = write_now && held_live;
        for (int s = 0; s < 4; s++) begin
            owned_by_target[s] = slot_owned[s] && (slot_owner[s] == target_index) && (held_hit || evicting);
            owned_by_victim[s] = slot_owned[s] && (slot_owner[s] == victim_index) && evicting;
            free_now[s]        = !slot_owned[s] || owned_by_victim[s];
        end
        chosen = '0;
        for (int s = 3; s >= 0; s--) begin
            if (slot_rank[s] == 2'd3) begin
                chosen = 2'(s);
            end
        end
        for (int s = 3; s >= 0; s--) begin
            if (free_now[s]) begin
                chosen = 2'(s);
            end
        end
        for (int s = 3; s >= 0; s--) begin
            if (owned_by_target[s]) begin
                chosen = 2'(s);
            end
        end
        chosen_lost = need_slot && !free_now[chosen] && !owned_by_target[chosen] && slot_capsule[chosen];
        evict_lost  = 1'b0;
        for (int s = 0; s < 4; s++) begin
            evict_lost  = evict_lost | (owned_by_victim[s] && slot_capsule[s]);
            released[s] = owned_by_victim[s]
                       || ((remove_now || (write_now && !held_live)) && owned_by_target[s]);
        end
    end

    assign held_slot      = chosen;
    assign held_index     = target_index;
    assign increment_lost = chosen_lost || evict_lost;

    // TABLE UPDATE
    logic [23:0] far_value;
    logic [23:0] written_distance;

    assign far_value        = {far_valid ? far_now : far_high, 8'd0};
    assign written_distance = held_position - {16'd0, held_end} + (held_far ? far_value : 24'd0);

    // DISTANCE WRITE
    // The distance reaches its entry one cycle after the other fields, and PLEN[23:8]
    // of a long PDU is added in that cycle, which keeps the byte shifter, the adder
    // and the fanout to 32 entries in separate cycles. A lookup in that cycle takes
    // the pending distance instead of the entry's.
    logic        pending_valid;
    logic        pending_clock;
    logic [31:0] pending_target;
    logic [23:0] pending_base;
    logic [15:0] pending_far;
    logic [23:0] pending_distance;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= write_now;
        end
    end

    qle_clock_gate u_pending_gate (
        .clock      (core_clk),
        .enable     (write_now),
        .test_enable(scan_en),
        .gated_clock(pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_target <= target;
        pending_base   <= held_position - {16'd0, held_end};
        pending_far    <= held_far ? far_value[23:8] : 16'd0;
    end

    assign pending_distance = pending_base + {pending_far, 8'd0};

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 32; i++) begin
                entry_valid[i] <= 1'b0;
                entry_rank[i]  <= 5'(i);
            end
        end else begin
            for (int i = 0; i < 32; i++) begin
                entry_valid[i] <= next_valid[i];
                entry_rank[i]  <= next_rank[i];
            end
        end
    end

    for (genvar i = 0; i < 32; i++) begin : g_entry
        logic        entry_clock;
        logic [10:0] connection;
        logic [31:0] expected;
        logic [4:0]  cut;
        logic [23:0] distance;
        logic        header_valid;
        logic        response;
        logic        capsule;
        logic [1:0]  slot;
        logic        distance_clock;

        qle_clock_gate u_entry_gate (
            .clock      (core_clk),
            .enable     (write_now && target[i]),
            .test_enable(scan_en),
            .gated_clock(entry_clock)
        );

        qle_clock_gate u_distance_gate (
            .clock      (core_clk),
            .enable     (pending_valid && pending_target[i]),
            .test_enable(scan_en),
            .gated_clock(distance_clock)
        );

        always_ff @(posedge distance_clock) begin
            distance <= pending_distance;
        end

        always_ff @(posedge entry_clock) begin
            connection   <= held_connection;
            expected     <= held_expected;
            cut          <= held_cut;
            header_valid <= held_header_valid;
            response     <= held_response;
            capsule      <= held_capsule;
            slot         <= chosen;
        end

        assign entry_connection[i]   = connection;
        assign entry_expected[i]     = expected;
        assign entry_cut[i]          = cut;
        assign entry_distance[i]     = distance;
        assign entry_header_valid[i] = header_valid;
        assign entry_response[i]     = response;
        assign entry_capsule[i]      = capsule;
        assign entry_slot[i]         = slot;
    end

    // SLOT UPDATE
    logic [63:0] slot_write_data;

    assign slot_write_data = (held_cut < 5'd8) ? {8'd0, held_tail} : lane_data[64*held_lane +: 64];

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                slot_owned[s] <= 1'b0;
                slot_rank[s]  <= 2'(s);
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (need_slot && (chosen == 2'(s))) begin
                    slot_owned[s] <= 1'b1;
                    slot_rank[s]  <= 2'd0;
                end else begin
                    if (released[s]) begin
                        slot_owned[s] <= 1'b0;
                    end
                    if (need_slot && (slot_rank[s] < slot_rank[chosen])) begin
                        slot_rank[s] <= slot_rank[s] + 2'd1;
                    end
                end
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic        slot_clock;
        logic [4:0]  owner;
        logic        capsule;
        logic [63:0] data;

        qle_clock_gate u_slot_gate (
            .clock      (core_clk),
            .enable     (need_slot && (chosen == 2'(s))),
            .test_enable(scan_en),
            .gated_clock(slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            owner   <= target_index;
            capsule <= held_capsule;
            data    <= slot_write_data;
        end

        assign slot_owner[s]   = owner;
        assign slot_capsule[s] = capsule;
        assign slot_data[s]    = data;
    end

    assign merge_data = slot_data[merge_slot];

    // LOOKUP
    logic [31:0] lookup_match;
    logic        read_present;
    logic [4:0]  read_index;
    logic [31:0] read_expected;
    logic [4:0]  read_cut;
    logic [23:0] read_distance;
    logic        read_header_valid;
    logic        read_response;
    logic        read_capsule;
    logic [1:0]  read_slot;
    logic        read_live;
    logic        read_pending;
    logic [3:0]  read_slot_hot;
    logic [55:0] read_tail;
    logic        read_dropped;
    logic        lookup_bypass;

    always_comb begin
        read_index        = '0;
        read_expected     = '0;
        read_cut          = '0;
        read_distance     = '0;
        read_header_valid = 1'b0;
        read_response     = 1'b0;
        read_capsule      = 1'b0;
        read_slot         = '0;
        for (int i = 0; i < 32; i++) begin
            lookup_match[i]   = entry_valid[i] && (entry_connection[i] == lookup_connection);
            read_index        = read_index | ({5{lookup_match[i]}} & 5'(i));
            read_expected     = read_expected | ({32{lookup_match[i]}} & entry_expected[i]);
            read_cut          = read_cut | ({5{lookup_match[i]}} & entry_cut[i]);
            read_distance     = read_distance | ({24{lookup_match[i]}} & entry_distance[i]);
            read_header_valid = read_header_valid | (lookup_match[i] && entry_header_valid[i]);
            read_response     = read_response | (lookup_match[i] && entry_response[i]);
            read_capsule      = read_capsule | (lookup_match[i] && entry_capsule[i]);
            read_slot         = read_slot | ({2{lookup_match[i]}} & entry_slot[i]);
        end
        read_present  = |lookup_match;
        read_pending  = pending_valid && ((lookup_match & pending_target) != 32'd0);

        // Slot of the matching entry, or slot 0 when none matches
        read_slot_hot = {3'd0, !read_present};
        for (int i = 0; i < 32; i++) begin
            for (int s = 0; s < 4; s++) begin
                read_slot_hot[s] = read_slot_hot[s] | (lookup_match[i] && (entry_slot[i] == 2'(s)));
            end
        end
        read_tail    = '0;
        read_live    = 1'b0;
        read_dropped = 1'b0;
        for (int s = 0; s < 4; s++) begin
            read_tail    = read_tail | ({56{read_slot_hot[s]}} & slot_data[s][55:0]);
            read_live    = read_live | (read_slot_hot[s] && slot_owned[s] && (slot_owner[s] == read_index));
            read_dropped = read_dropped | (read_slot_hot[s] && (chosen == 2'(s)) && !owned_by_target[s]);
        end
        read_live     = read_live && (read_cut != 5'd0);
        lookup_bypass = held_valid && (held_connection == lookup_connection);
    end

    logic       found_clock;

    qle_clock_gate u_found_gate (
        .clock      (core_clk),
        .enable     (lookup_valid),
        .test_enable(scan_en),
        .gated_clock(found_clock)
    );

    // The commit held in the lookup cycle is written at its end, so the lookup takes
    // it directly, together with any entry or slot that it replaces.
    always_ff @(posedge found_clock) begin
        if (lookup_bypass) begin
            found_present      <= !held_remove;
            found_index        <= target_index;
            found_expected     <= held_expected;
            found_cut          <= held_cut;
            found_distance     <= written_distance;
            found_header_valid <= held_header_valid;
            found_response     <= held_response;
            found_capsule      <= held_capsule;
            found_live         <= need_slot;
            found_slot         <= chosen;
            found_tail         <= held_tail;
        end else begin
            found_present      <= read_present && !(evicting && (victim_index == read_index));
            found_index        <= read_index;
            found_expected     <= read_expected;
            found_cut          <= read_cut;
            found_distance     <= read_pending ? pending_distance : read_distance;
            found_header_valid <= read_header_valid;
            found_response     <= read_response;
            found_capsule      <= read_capsule;
            found_live         <= read_live && !(need_slot && read_dropped);
            found_slot         <= read_slot;
            found_tail         <= read_tail;
        end
    end

    // Commit held in the decision cycle.
    assign found_evicted = evicting && (victim_index == found_index);
    assign found_dropped = need_slot && (chosen == found_slot) && (target_index != found_index);

endmodule
