// Header records at every window position and the strict-header search in blocks of eight positions.
module qle_parser_records (
    input  logic [695:0]  window,          // window bytes 41 to 127
    input  logic [128:42] end_ahead,       // bit k: the payload goes on, or ends at or after position k
    input  logic [4:0]    cut_limit,       // positions 105 to 96 + cut_limit lie before the payload end
    input  logic          last,            // the payload ends in this beat
    input  logic [10:0]   search_block,    // block 5 to 15 of the search start, one-hot
    input  logic [2:0]    search_offset,   // search start within its block

    output logic [1599:0] landing,         // positions 41 to 104, 25 bits each
    output logic [39:0]   landing_go,      // positions 41 to 80, the landing's next header is in the beat
    output logic [207:0]  end_header,      // positions 105 to 120, 13 bits each
    output logic [15:0]   end_invalid,     // positions 105 to 120, invalid with eight bytes before the payload end
    output logic [11:0]   end_search,      // strict headers at positions 106 to 120
    output logic [6:0]    cut_capsule,     // positions 121 to 127
    output logic [2:0]    strict_tail,     // positions 118 to 120, before the payload end is applied
    output logic [22:0]   search
);

    // Header record: [8:0] position + PLEN[7:0], [9] PLEN of 256 or more, [10] valid,
    // [11] capsule, [12] response.
    // Landing record: [12:0] header record of the landing, [19:13] its position,
    // [20] a valid header complete in the payload, [21] cut by the payload end while
    // valid or before its eight common bytes, [22] at or past the payload end, [23]
    // an invalid header, [24] the next header is cut by the payload end.
    // End search record: [0] found, [4:1] position - 105, [5] response, for the
    // first strict header from 106 to 120 in [5:0] and the one after it in [11:6].
    // Block record: [8:0] next, [9] big, [10] response, [13:11] position in the block,
    // [14] found, [15] complete, [16] cut by the payload end, [17] next header cut,
    // [18] next header at position 104 or before.
    // Search record: as a block record with [17:11] the position, [18] found, the
    // three landing bits in [21:19] and [22] the next header at 104 or before.

    // BYTE PREDICATES
    // Each predicate is formed for every window byte, and each header field reads
    // it only at its own offsets.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  data [41:127];
    logic [86:0] zero;
    logic [86:0] is_18;
    logic [86:0] is_48;
    logic [86:0] at_least_18;
    logic [86:0] at_least_48;
    logic [86:0] kind_128;
    logic [86:0] kind_24;
    logic [86:0] kind_command;
    logic [86:0] kind_response;
    logic [86:0] flags_clear;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int x = 41; x < 128; x++) begin
            data[x]              = window[8*(x - 41) +: 8];
            zero[x - 41]         = data[x] == 8'h00;
            is_18[x - 41]        = data[x] == 8'h18;
            is_48[x - 41]        = data[x] == 8'h48;
            at_least_18[x - 41]  = data[x] >= 8'h18;
            at_least_48[x - 41]  = data[x] >= 8'h48;
            kind_128[x - 41]     = data[x][7:1] == 7'd0;
            kind_24[x - 41]      = (data[x] == 8'h02) || (data[x] == 8'h03) || (data[x] == 8'h05)
                                || (data[x] == 8'h06) || (data[x] == 8'h07) || (data[x] == 8'h09);
            kind_command[x - 41] = data[x] == 8'h04;
            kind_response[x - 41] = data[x] == 8'h05;
            flags_clear[x - 41]  = data[x][7:2] == 6'd0;
        end
    end

    // POSITION RECORDS
    logic [12:0] header [80];
    logic [79:0] strict_raw;
    logic [3:0]  landing_bits [80];   // bits 0 and 3 only at positions 41 to 104
    logic [79:0] strict_effective;
    logic [79:0] next_inside;         // the next header starts at position 104 or before

    for (genvar j = 0; j < 80; j++) begin : g_position
        localparam int POSITION = 41 + j;

        logic       big;
        logic       valid;
        logic       plen_high_zero;
        logic       command;
        logic       response;
        logic [8:0] next;

        assign big  = !zero[j + 5] || !zero[j + 6];
        assign next = 9'(POSITION) + {1'b0, data[POSITION + 4]};

        // PLEN of 2^24 or more fails, so that distances fit in 24 bits.
        assign valid = zero[j + 7]
                    && ((kind_128[j] && (data[POSITION + 2] == 8'h80) && (big || data[POSITION + 4][7]))
                     || (kind_24[j] && is_18[j + 2] && (big || at_least_18[j + 4]))
                     || (kind_command[j] && is_48[j + 2] && (big || at_least_48[j + 4])));

        assign plen_high_zero = zero[j + 6] && zero[j + 7];
        assign response = kind_response[j] && zero[j + 1] && is_18[j + 2] && zero[j + 3]
                       && is_18[j + 4] && zero[j + 5] && plen_high_zero;
        assign command  = kind_command[j] && flags_clear[j + 1] && is_48[j + 2]
                       && (zero[j + 3] || at_least_48[j + 3]) && plen_high_zero
                       && (!zero[j + 5] || at_least_48[j + 4])
                       && (!zero[j + 3]
                           || (zero[j + 5] && (data[POSITION + 4] == (data[POSITION + 1][0] ? 8'd76 : 8'd72))));

        assign strict_raw[j] = response || command;
        assign strict_effective[j] = strict_raw[j] && end_ahead[POSITION + 8];
        assign header[j] = {kind_response[j], kind_command[j] || kind_response[j], valid, big, next};
        assign next_inside[j] = !big && (next <= 9'd104);

        // landing bits
        if (POSITION <= 104) begin : g_inside
            assign landing_bits[j][0] = end_ahead[POSITION + 24];
            assign landing_bits[j][3] = end_ahead[POSITION + 8];
        end
        assign landing_bits[j][1] = !end_ahead[POSITION + 1];
        assign landing_bits[j][2] = !big && (next[8:5] == 4'd3) && (next[4:0] >= 5'd9) && (next[4:0] <= cut_limit);
    end

    for (genvar j = 0; j < 16; j++) begin : g_end_header
        assign end_header[13*j +: 13] = header[64 + j];
    end

    for (genvar j = 0; j < 16; j++) begin : g_end_invalid
        assign end_invalid[j] = !header[64 + j][10] && end_ahead[113 + j];
    end

    // Strict headers are at least eight bytes apart, so positions 106 to 120 hold
    // at most two.
    always_comb begin
        end_search = '0;
        for (int q = 120; q >= 106; q--) begin
            if (strict_effective[q - 41]) begin
                end_search[11:6] = end_search[5:0];
                end_search[5:0]  = {header[q - 41][12], 4'(q - 105), 1'b1};
            end
        end
    end

    for (genvar j = 0; j < 7; j++) begin : g_cut_capsule
        assign cut_capsule[j] = kind_command[80 + j] || kind_response[80 + j];
    end

    assign strict_tail = strict_raw[79:77];

    // Class of a strict header found by a search: complete, or cut by the payload end.
    // In a beat where the payload goes on, one past position 104 is found again in
    // the next beat, and has neither.
    function automatic logic [1:0] search_class(input int position);
        if (position <= 104) begin
            return {!landing_bits[position - 41][0], landing_bits[position - 41][0]};
        end
        return {last, 1'b0};
    endfunction

    // BLOCK RECORDS
    // Strict headers are at least eight bytes apart, so a block of eight positions
    // holds at most one and its record is a plain OR.
    logic [18:0] here [11];
    logic [22:0] here_full [11];

    always_comb begin
        for (int b = 0; b < 11; b++) begin
            here[b] = '0;
            for (int q = 8 * (b + 5); q < 8 * (b + 6); q++) begin
                if ((q >= 41) && (q <= 120)) begin
                    here[b] = here[b] | ({19{strict_effective[q - 41]}}
                                         & {next_inside[q - 41], landing_bits[q - 41][2], search_class(q), 1'b1,
                                            3'(q), header[q - 41][12], header[q - 41][9:0]});
                end
            end
            here_full[b] = {here[b][18:15], here[b][14], {4{here[b][14]}} & 4'(b + 5), here[b][13:0]};
        end
    end

    // First found block after each block, by a suffix scan that doubles its span
    // in each of four steps. A block record without a find is all zero, so a span
    // without one ends as zero.
    logic [22:0] after [11];

    always_comb begin
        logic [22:0] span [11];
        logic [22:0] wider [11];

        for (int b = 0; b < 11; b++) begin
            span[b] = here_full[b];
        end
        for (int step = 1; step < 11; step = 2 * step) begin
            for (int b = 0; b < 11; b++) begin
                wider[b] = span[b];
                if ((b + step < 11) && !span[b][18]) begin
                    wider[b] = span[b + step];
                end
            end
            for (int b = 0; b < 11; b++) begin
                span[b] = wider[b];
            end
        end
        for (int b = 0; b < 10; b++) begin
            after[b] = span[b + 1];
        end
        after[10] = '0;
    end

    // LANDING RECORDS
    // A hop that reaches a position lands on the header there if it is valid, else
    // on the strict header that the search finds from there.
    always_comb begin
        for (int j = 0; j < 64; j++) begin
            logic [22:0] found;
            logic        later;
            logic [24:0] record;
            logic        go;

            later = here[(41 + j) / 8 - 5][14] && (here[(41 + j) / 8 - 5][13:11] > 3'((41 + j) % 8));
            found = later ? here_full[(41 + j) / 8 - 5] : after[(41 + j) / 8 - 5];

            record = {landing_bits[j][2], 4'b0000, 7'(41 + j), header[j]};
            go     = 1'b0;
            if (landing_bits[j][0] && header[j][10]) begin
                record[20] = 1'b1;
                go         = next_inside[j];
            end else if (landing_bits[j][1]) begin
                record[22] = 1'b1;
            end else if (!landing_bits[j][0] && (header[j][10] || !landing_bits[j][3])) begin
                record[21] = 1'b1;
            end else begin
                record[23]    = 1'b1;
                record[20]    = found[18] && found[19];
                record[21]    = found[18] && found[20];
                record[24]    = found[21];
                record[19:13] = found[17:11];
                record[12:0]  = {found[10], 2'b11, found[9:0]};
                go            = found[18] && found[19] && found[22];
            end
            landing[25*j +: 25] = record;
            if (j < 40) begin
                landing_go[j] = go;
            end
        end
    end

    // SEARCH FROM THE START POSITION
    always_comb begin
        search = '0;
        for (int b = 0; b < 11; b++) begin
            logic [22:0] choice;
            choice = (here[b][14] && (here[b][13:11] >= search_offset)) ? here_full[b] : after[b];
            search = search | ({23{search_block[b]}} & choice);
        end
    end

endmodule
