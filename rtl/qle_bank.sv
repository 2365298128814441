// Tracking bank partition that pairs outstanding commands, held in four SRAM ways, with their completions.
module qle_bank #(
    parameter int WAYS = 4
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        scan_out,
    input  logic        evt_valid,
    input  logic        evt_kind,
    input  logic [25:0] evt_key,
    input  logic [7:0]  evt_set,
    input  logic [21:0] evt_stamp,
    input  logic [6:0]  evt_namespace,
    input  logic [7:0]  evt_opcode,
    input  logic [15:0] evt_status,
    output logic        evt_credit,
    output logic        res_valid,
    output logic [25:0] res_key,
    output logic [21:0] res_issue_stamp,
    output logic [21:0] res_complete_stamp,
    output logic [6:0]  res_namespace,
    output logic [7:0]  res_opcode,
    output logic [15:0] res_status,
    input  logic        res_credit,
    input  logic [21:0] cfg_age_limit,
    input  logic        cfg_clear,
    input  logic [2:0]  csr_addr,
    output logic [31:0] csr_rdata,
    output logic [7:0]  stat_flags
);

    // The chain is stitched in the flow.
    assign scan_out = 1'b0;

    // EVENT QUEUE
    // A queued event carries the namespace and opcode of an insert or the status of
    // a completion in one shared 16-bit field.
    logic        queue_empty;
    logic [72:0] head_data;
    logic        head_completion;
    logic [25:0] head_key;
    logic [7:0]  head_set;
    logic [21:0] head_stamp;
    logic [15:0] head_payload;
    logic [15:0] evt_payload;
    logic        start_event;

    assign evt_payload = evt_kind ? evt_status : {1'b0, evt_namespace, evt_opcode};

    qle_bank_event_queue #(
        .WIDTH(73)
    ) u_queue (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .push     (evt_valid),
        .push_data({evt_kind, evt_key, evt_set, evt_stamp, evt_payload}),
        .pop      (start_event),
        .empty    (queue_empty),
        .head_data(head_data)
    );

    assign head_completion = head_data[72];
    assign head_key = head_data[71:46];
    assign head_set = head_data[45:38];
    assign head_stamp = head_data[37:16];
    assign head_payload = head_data[15:0];

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            evt_credit <= 1'b0;
        end else begin
            evt_credit <= start_event;
        end
    end

    // SCRUB REFERENCE
    // The scrubber judges age against the oldest event that the bank has not applied yet,
    // so that no entry is invalidated while an event already stamped can still find it
    // unaged. That event is the queue head, or with the queue empty the next event from
    // the distributor, whose stamp is never below what evt_stamp shows between events.
    logic [21:0] stamp_floor;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            stamp_floor <= '0;
        end else begin
            stamp_floor <= evt_stamp;
        end
    end

    // SLOT CONTROL
    logic       swept;
    logic       sweep_last;
    logic       start_scrub;
    logic       start_extra;
    logic       write_edge;
    logic       slot_insert;
    logic       slot_complete;
    logic       slot_extra;
    logic       scrub_write;
    logic [7:0] scrub_set;
    logic       multiple_hit;
    logic       result_valid;

    qle_bank_slot_control u_control (
        .clock          (core_clk),
        .rst_n          (rst_n),
        .swept          (swept),
        .queue_empty    (queue_empty),
        .head_completion(head_completion),
        .result_valid   (result_valid),
        .result_credit  (res_credit),
        .multiple_hit   (multiple_hit),
        .sweep_last     (sweep_last),
        .start_event    (start_event),
        .start_scrub    (start_scrub),
        .start_extra    (start_extra),
        .write_edge     (write_edge),
        .slot_insert    (slot_insert),
        .slot_complete  (slot_complete),
        .slot_extra     (slot_extra),
        .scrub_write    (scrub_write),
        .scrub_set      (scrub_set)
    );

    // AGE LIMIT
    // The limit is registered at the port, so that the wire from the register block does not
    // add to the threshold subtraction. A change takes effect one cycle later.
    logic [21:0] age_limit;

    always_ff @(posedge core_clk) begin
        age_limit <= cfg_age_limit;
    end

    // THRESHOLDS
    // Both candidates for the next slot's threshold are formed before the read, so the
    // read cycle only compares.
    logic [22:0] head_difference;
    logic [22:0] floor_difference;

    assign head_difference = {1'b0, head_stamp} - {1'b0, age_limit};
    assign floor_difference = {1'b0, stamp_floor} - {1'b0, age_limit};

    // SLOT REGISTERS
    logic        slot_address_clock;
    logic        slot_event_clock;
    logic [7:0]  slot_set;
    logic [21:0] slot_stamp;
    logic [21:0] slot_threshold;
    logic        slot_wrapped;
    logic [25:0] slot_key;
    logic [15:0] slot_payload;

    qle_clock_gate u_slot_address_gate (
        .clock      (core_clk),
        .enable     (start_event || start_scrub),
        .test_enable(scan_en),
        .gated_clock(slot_address_clock)
    );

    // A forced scrub finds events queued and judges age against the queue head.
    always_ff @(posedge slot_address_clock) begin
        slot_set <= start_event ? head_set : scrub_set;
        if (!queue_empty) begin
            slot_stamp <= head_stamp;
            slot_threshold <= head_difference[21:0];
            slot_wrapped <= head_difference[22];
        end else begin
            slot_stamp <= stamp_floor;
            slot_threshold <= floor_difference[21:0];
            slot_wrapped <= floor_difference[22];
        end
    end

    qle_clock_gate u_slot_event_gate (
        .clock      (core_clk),
        .enable     (start_event),
        .test_enable(scan_en),
        .gated_clock(slot_event_clock)
    );

    always_ff @(posedge slot_event_clock) begin
        slot_key <= head_key;
        slot_payload <= head_payload;
    end

    // WAYS
    // The macros stay enabled, because every cycle after the sweep reads or writes.
    // The instances are named one by one for the floorplan, so a change of WAYS adds
    // or removes one here.
    logic [7:0]             way_address;
    logic [63:0]            write_data;
    logic [WAYS-1:0]        write_enable;
    logic [WAYS-1:0][63:0]  read_data;

    assign way_address = (write_edge || start_extra) ? slot_set : (start_event ? head_set : scrub_set);
    assign write_data = slot_insert ? {1'b1, slot_key, slot_stamp, slot_payload[14:0]} : 64'd0;

    qle_sram_way u_way0 (
        .clock       (core_clk),
        .chip_enable (1'b1),
        .write_enable(write_enable[0]),
        .address     (way_address),
        .write_data  (write_data),
        .read_data   (read_data[0])
    );

    qle_sram_way u_way1 (
        .clock       (core_clk),
        .chip_enable (1'b1),
        .write_enable(write_enable[1]),
        .address     (way_address),
        .write_data  (write_data),
        .read_data   (read_data[1])
    );

    qle_sram_way u_way2 (
        .clock       (core_clk),
        .chip_enable (1'b1),
        .write_enable(write_enable[2]),
        .address     (way_address),
        .write_data  (write_data),
        .read_data   (read_data[2])
    );

    qle_sram_way u_way3 (
        .clock       (core_clk),
        .chip_enable (1'b1),
        .write_enable(write_enable[3]),
        .address     (way_address),
        .write_data  (write_data),
        .read_data   (read_data[3])
    );

    // TAG COMPARE AND WAY SELECT
    logic [WAYS-1:0] hit;
    logic [WAYS-1:0] single_hit;
    logic            any_hit;
    logic [WAYS-1:0] first_free;
    logic            any_free;
    logic [WAYS-1:0] stale;
    logic [WAYS-1:0] youngest_way;
    logic [WAYS-1:0] take;

    qle_bank_way_select #(
        .WAYS(WAYS)
    ) u_way_select (
        .read_data        (read_data),
        .key              (slot_key),
        .stamp            (slot_stamp),
        .threshold        (slot_threshold),
        .threshold_wrapped(slot_wrapped),
        .hit              (hit),
        .single_hit       (single_hit),
        .any_hit          (any_hit),
        .multiple_hit     (multiple_hit),
        .first_free       (first_free),
        .any_free         (any_free),
        .stale            (stale)
    );

    assign take = slot_complete ? single_hit : (slot_extra ? youngest_way : '0);
    assign write_enable = {WAYS{!swept}} | (slot_insert ? first_free : '0) | take | (scrub_write ? stale : '0);

    // MULTIPLE MATCH
    // Every completion keeps the stamps and the match vector of its set. When more
    // than one way matched, the extra slot rereads the set and takes the youngest.
    logic                  capture_clock;
    logic [WAYS-1:0]       candidate;
    logic [WAYS-1:0][21:0] candidate_stamp;
    logic [WAYS-1:0]       youngest;

    qle_clock_gate u_capture_gate (
        .clock      (core_clk),
        .enable     (slot_complete),
        .test_enable(scan_en),
        .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        candidate <= hit;
    end

    for (genvar w = 0; w < WAYS; w++) begin : g_candidate
        always_ff @(posedge capture_clock) begin
            candidate_stamp[w] <= read_data[w][36:15];
        end
    end

    qle_bank_youngest #(
        .WAYS(WAYS)
    ) u_youngest (
        .candidate(candidate),
        .stamp    (candidate_stamp),
        .youngest (youngest)
    );

    always_ff @(posedge core_clk) begin
        youngest_way <= youngest;
    end

    // RESULT
    logic        result_clock;
    logic [36:0] taken_fields;
    logic [WAYS-1:0][36:0] offered_fields;

    for (genvar w = 0; w < WAYS; w++) begin : g_offer
        assign offered_fields[w] = read_data[w][36:0] & {37{take[w]}};
    end

    always_comb begin
        taken_fields = '0;
        for (int w = 0; w < WAYS; w++) begin
            taken_fields = taken_fields | offered_fields[w];
        end
    end

    qle_clock_gate u_result_gate (
        .clock      (core_clk),
        .enable     (slot_complete || slot_extra),
        .test_enable(scan_en),
        .gated_clock(result_clock)
    );

    always_ff @(posedge result_clock) begin
        res_issue_stamp <= taken_fields[36:15];
        res_namespace <= taken_fields[14:8];
        res_opcode <= taken_fields[7:0];
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= (slot_complete && |single_hit) || slot_extra;
        end
    end

    // The slot registers hold the event until the next slot starts, one edge after the result.
    assign res_valid = result_valid;
    assign res_key = slot_key;
    assign res_complete_stamp = slot_stamp;
    assign res_status = slot_payload;

    // COUNTER EVENTS
    logic            inserted;
    logic            overflowed;
    logic            missed;
    logic [WAYS-1:0] aged_ways;
    logic [2:0]      aged_count;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            inserted <= 1'b0;
            overflowed <= 1'b0;
            missed <= 1'b0;
            aged_ways <= '0;
        end else begin
            inserted <= slot_insert && any_free;
            overflowed <= slot_insert && !any_free;
            missed <= slot_complete && !any_hit;
            aged_ways <= scrub_write ? stale : '0;
        end
    end

    always_comb begin
        aged_count = '0;
        for (int w = 0; w < WAYS; w++) begin
            aged_count = aged_count + {2'b00, aged_ways[w]};
        end
    end

    // COUNTERS
    logic [31:0] insert_count;
    logic [31:0] matched_count;
    logic [31:0] miss_count;
    logic [31:0] overflow_count;
    logic [31:0] aged_total;

    qle_bank_counter u_insert_counter (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (cfg_clear),
        .increment({2'b00, inserted}),
        .count    (insert_count)
    );

    qle_bank_counter u_matched_counter (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (cfg_clear),
        .increment({2'b00, result_valid}),
        .count    (matched_count)
    );

    qle_bank_counter u_miss_counter (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (cfg_clear),
        .increment({2'b00, missed}),
        .count    (miss_count)
    );

    qle_bank_counter u_overflow_counter (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (cfg_clear),
        .increment({2'b00, overflowed}),
        .count    (overflow_count)
    );

    qle_bank_counter u_aged_counter (
        .clock    (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (cfg_clear),
        .increment(aged_count),
        .count    (aged_total)
    );

    // COUNTER READ
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            csr_rdata <= '0;
        end else begin
            case (csr_addr)
                3'd0: csr_rdata <= insert_count;
                3'd1: csr_rdata <= matched_count;
                3'd2: csr_rdata <= miss_count;
                3'd3: csr_rdata <= overflow_count;
                3'd4: csr_rdata <= aged_total;
                default: csr_rdata <= '0;
            endcase
        end
    end

    // STATUS
    qle_bank_status u_status (
        .clock     (core_clk),
        .rst_n     (rst_n),
        .clear     (cfg_clear),
        .sweep_last(sweep_last),
        .overflowed(overflowed),
        .spare     (6'd0),
        .flags     (stat_flags)
    );

    assign swept = stat_flags[0];

endmodule
