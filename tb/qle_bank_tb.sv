// Unit testbench of the tracking bank against a behavioural model of its table.
module qle_bank_tb;

    localparam int     WAYS = 4;
    localparam int     SETS = 256;
    localparam longint STAMP_RANGE = 64'd4194304;
    localparam longint HALF_RANGE = 64'd2097152;
    localparam longint SWEEP_BOUND = 64'd16384;

    // CLOCK
    real  period_ns;
    logic core_clk;

    // The clock starts high, so that no falling edge comes before the bench is set up.
    initial begin
        period_ns = 1.25;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_clk = 1'b1;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    longint edge_count;

    initial begin
        edge_count = 0;
    end

    always @(posedge core_clk) begin
        edge_count <= edge_count + 1;
    end

    // DEVICE UNDER TEST
    logic        rst_n;
    logic        scan_en;
    logic        scan_in;
    logic        scan_out;
    logic        evt_valid;
    logic        evt_kind;
    logic [25:0] evt_key;
    logic [7:0]  evt_set;
    logic [21:0] evt_stamp;
    logic [6:0]  evt_namespace;
    logic [7:0]  evt_opcode;
    logic [15:0] evt_status;
    logic        evt_credit;
    logic        res_valid;
    logic [25:0] res_key;
    logic [21:0] res_issue_stamp;
    logic [21:0] res_complete_stamp;
    logic [6:0]  res_namespace;
    logic [7:0]  res_opcode;
    logic [15:0] res_status;
    logic        res_credit;
    logic [21:0] cfg_age_limit;
    logic        cfg_clear;
    logic [2:0]  csr_addr;
    logic [31:0] csr_rdata;
    logic [7:0]  stat_flags;

    qle_bank dut (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .evt_valid         (evt_valid),
        .evt_kind          (evt_kind),
        .evt_key           (evt_key),
        .evt_set           (evt_set),
        .evt_stamp         (evt_stamp),
        .evt_namespace     (evt_namespace),
        .evt_opcode        (evt_opcode),
        .evt_status        (evt_status),
        .evt_credit        (evt_credit),
        .res_valid         (res_valid),
        .res_key           (res_key),
        .res_issue_stamp   (res_issue_stamp),
        .res_complete_stamp(res_complete_stamp),
        .res_namespace     (res_namespace),
        .res_opcode        (res_opcode),
        .res_status        (res_status),
        .res_credit        (res_credit),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_clear         (cfg_clear),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata),
        .stat_flags        (stat_flags)
    );

    // REFERENCE MODEL
    // Stamps are kept as absolute cycle numbers here, so an entry that the bank
    // fails to scrub before its stamp wraps shows up as a wrong match.
    typedef struct {
        logic [25:0] key;
        logic [21:0] issue_stamp;
        logic [21:0] complete_stamp;
        logic [6:0]  namespace_index;
        logic [7:0]  opcode;
        logic [15:0] status;
    } result_t;

    bit          model_valid     [SETS][WAYS];
    logic [25:0] model_key       [SETS][WAYS];
    longint      model_stamp     [SETS][WAYS];
    logic [6:0]  model_namespace [SETS][WAYS];
    logic [7:0]  model_opcode    [SETS][WAYS];
    longint      age_limit;
    result_t     expected [$];

    longint expected_inserts;
    longint expected_matched;
    longint expected_misses;
    longint expected_overflow;
    longint aged_counted;        // aged entries known to be scrubbed
    longint aged_replaced;       // aged entries taken by an insert, scrubbed first or not
    bit     overflow_seen;

    function automatic void model_clear_counters();
        expected_inserts = 0;
        expected_matched = 0;
        expected_misses = 0;
        expected_overflow = 0;
        aged_counted = 0;
        aged_replaced = 0;
        overflow_seen = 1'b0;
    endfunction

    function automatic void model_clear();
        for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < WAYS; w++) begin
                model_valid[s][w] = 1'b0;
            end
        end
        expected.delete();
        model_clear_counters();
    endfunction

    function automatic bit model_young(int set, int way, longint stamp);
        return model_valid[set][way] && stamp - model_stamp[set][way] < age_limit;
    endfunction

    function automatic void model_insert(int set, logic [25:0] key, longint stamp, logic [6:0] namespace_index, logic [7:0] opcode);
        int way;
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
            if (way < 0 && !model_young(set, w, stamp)) begin
                way = w;
            end
        end
        if (way < 0) begin
            expected_overflow++;
            overflow_seen = 1'b1;
        end else begin
            if (model_valid[set][way]) begin
                aged_replaced++;
            end
            model_valid[set][way] = 1'b1;
            model_key[set][way] = key;
            model_stamp[set][way] = stamp;
            model_namespace[set][way] = namespace_index;
            model_opcode[set][way] = opcode;
            expected_inserts++;
        end
    endfunction

    function automatic void model_complete(int set, logic [25:0] key, longint stamp, logic [15:0] status);
        int      way;
        longint  best_age;
        result_t result;
        way = -1;
        best_age = 0;
        for (int w = 0; w < WAYS; w++) begin
            if (model_young(set, w, stamp) && model_key[set][w] == key) begin
                if (way < 0 || stamp - model_stamp[set][w] < best_age) begin
                    way = w;
                    best_age = stamp - model_stamp[set][w];
                end
            end
        end
        if (way < 0) begin
            expected_misses++;
        end else begin
            result.key = key;
            result.issue_stamp = model_stamp[set][way][21:0];
            result.complete_stamp = stamp[21:0];
            result.namespace_index = model_namespace[set][way];
            result.opcode = model_opcode[set][way];
            result.status = status;
            expected.push_back(result);
            model_valid[set][way] = 1'b0;
            expected_matched++;
        end
    endfunction

    // BENCH STATE
    typedef enum {COMMAND_EVENT, COMMAND_IDLE, COMMAND_JUMP} command_kind_t;

    typedef struct {
        command_kind_t kind;
        bit            completion;
        int            set;
        logic [25:0]   key;
        bit            natural_stamp;  // stamp taken from the cycle count when driven
        longint        stamp;
        logic [7:0]    opcode;
        int            cycles;
    } command_t;

    command_t commands [$];
    string    test_name;
    int       event_credits;
    int       results_held;       // results whose credit is not yet returned
    int       return_percent;     // chance per cycle of returning one result credit
    int       idle_left;
    bit       in_reset;
    bit       armed;              // outputs are judged once reset has acted
    bit       failed;
    longint   stamp_offset;
    longint   floor_stamp;        // stamp that no later event undercuts
    longint   events_sent;
    longint   credit_pulses;
    longint   last_result_edge;
    longint   last_event_edge;    // edge that sampled the latest event

    // The run only ends at the close of the time step, so later checks stay quiet.
    function automatic void fail(input string message);
        if (!failed) begin
            $display("BENCH FAIL %s: %s at edge %0d", test_name, message, edge_count);
        end
        failed = 1'b1;
        $finish;
    endfunction

    function automatic longint now_stamp();
        return edge_count + 1 + stamp_offset;
    endfunction

    // OUTPUT CHECKS
    function automatic void observe();
        result_t result;
        if (!armed) begin
            return;
        end
        if (in_reset && (evt_credit || res_valid)) begin
            fail("transfer while in reset or sweeping");
        end
        if (evt_credit) begin
            event_credits++;
            credit_pulses++;
            if (event_credits > 16) begin
                fail("more event credits than queue entries");
            end
        end
        if (res_valid) begin
            results_held++;
            last_result_edge = edge_count;
            if (results_held > 4) begin
                fail("result sent without a result credit");
            end
            if (expected.size() == 0) begin
                fail($sformatf("unexpected result for key %h", res_key));
            end else begin
                result = expected.pop_front();
                if (res_key !== result.key || res_issue_stamp !== result.issue_stamp || res_complete_stamp !== result.complete_stamp || res_namespace !== result.namespace_index || res_opcode !== result.opcode || res_status !== result.status) begin
                    fail($sformatf("result key %h issue %h complete %h ns %h op %h status %h, expected key %h issue %h complete %h ns %h op %h status %h", res_key, res_issue_stamp, res_complete_stamp, res_namespace, res_opcode, res_status, result.key, result.issue_stamp, result.complete_stamp, result.namespace_index, result.opcode, result.status));
                end
            end
        end
    endfunction

    // EVENT DRIVER
    // Events wait for the sweep like the distributor does, so the first one can
    // arrive in the first cycle after it.
    function automatic void drive_event(input command_t command);
        longint         stamp;
        logic   [6:0]   namespace_index;
        logic   [15:0]  status;
        stamp = command.natural_stamp ? now_stamp() : command.stamp;
        if (stamp < floor_stamp) begin
            fail($sformatf("bench sends stamp %0d below the stamp floor %0d", stamp, floor_stamp));
        end
        floor_stamp = stamp;
        namespace_index = 7'($urandom);
        status = 16'($urandom);
        evt_valid = 1'b1;
        evt_kind = command.completion;
        evt_key = command.key;
        evt_set = 8'(command.set);
        evt_stamp = stamp[21:0];
        evt_namespace = namespace_index;
        evt_opcode = command.opcode;
        evt_status = status;
        event_credits--;
        events_sent++;
        last_event_edge = edge_count + 1;
        if (command.completion) begin
            model_complete(command.set, command.key, stamp, status);
        end else begin
            model_insert(command.set, command.key, stamp, namespace_index, command.opcode);
        end
    endfunction

    function automatic void drive_next();
        bit done;
        done = 1'b0;
        if (idle_left > 0) begin
            idle_left--;
            done = 1'b1;
        end
        while (!done && commands.size() != 0) begin
            case (commands[0].kind)
                COMMAND_JUMP: begin
                    stamp_offset = commands[0].stamp - (edge_count + 1);
                    void'(commands.pop_front());
                end
                COMMAND_IDLE: begin
                    if (commands[0].cycles != 0) begin
                        idle_left = commands[0].cycles - 1;
                        done = 1'b1;
                    end
                    void'(commands.pop_front());
                end
                default: begin
                    if (event_credits != 0 && stat_flags[0] === 1'b1 && rst_n === 1'b1) begin
                        drive_event(commands.pop_front());
                    end
                    done = 1'b1;
                end
            endcase
        end
    endfunction

    // Between events the bench shows the stamp floor as the distributor does: the
    // current stamp, or the stamp of the next event if that one is older.
    function automatic void drive_floor();
        longint candidate;
        bit     found;
        candidate = now_stamp();
        found = 1'b0;
        for (int i = 0; i < commands.size() && !found; i++) begin
            if (commands[i].kind == COMMAND_EVENT) begin
                found = 1'b1;
                if (!commands[i].natural_stamp && commands[i].stamp < candidate) begin
                    candidate = commands[i].stamp;
                end
            end
        end
        if (candidate > floor_stamp) begin
            floor_stamp = candidate;
        end
        evt_stamp = floor_stamp[21:0];
    endfunction

    always @(negedge core_clk) begin
        evt_valid = 1'b0;
        res_credit = 1'b0;
        observe();
        if (results_held > 0 && $urandom_range(99) < return_percent) begin
            res_credit = 1'b1;
            results_held--;
        end
        drive_next();
        if (!evt_valid) begin
            drive_floor();
        end
    end

    // TEST THREAD
    // The test thread acts a quarter period after the falling edge, so it always
    // sees what the driver did at that edge.
    task automatic tick();
        @(negedge core_clk);
        #(period_ns / 4.0);
    endtask

    task automatic run();
        while (commands.size() != 0 || idle_left != 0) begin
            tick();
        end
    endtask

    function automatic void push_event(input bit completion, input int set, input logic [25:0] key, input bit natural_stamp, input longint stamp, input logic [7:0] opcode);
        command_t command;
        command.kind = COMMAND_EVENT;
        command.completion = completion;
        command.set = set;
        command.key = key;
        command.natural_stamp = natural_stamp;
        command.stamp = stamp;
        command.opcode = opcode;
        command.cycles = 0;
        commands.push_back(command);
    endfunction

    function automatic void insert(input int set, input logic [25:0] key);
        push_event(1'b0, set, key, 1'b1, 0, 8'($urandom));
    endfunction

    function automatic void insert_at(input int set, input logic [25:0] key, input longint stamp, input logic [7:0] opcode);
        push_event(1'b0, set, key, 1'b0, stamp, opcode);
    endfunction

    function automatic void complete(input int set, input logic [25:0] key);
        push_event(1'b1, set, key, 1'b1, 0, 8'd0);
    endfunction

    function automatic void complete_at(input int set, input logic [25:0] key, input longint stamp);
        push_event(1'b1, set, key, 1'b0, stamp, 8'd0);
    endfunction

    function automatic void jump_to(input longint stamp);
        command_t command;
        command.kind = COMMAND_JUMP;
        command.stamp = stamp;
        command.cycles = 0;
        commands.push_back(command);
    endfunction

    task automatic idle(input int cycles);
        command_t command;
        command.kind = COMMAND_IDLE;
        command.cycles = cycles;
        commands.push_back(command);
        run();
    endtask

    // An idle stretch queued ahead of later commands, so that a held event's stamp
    // already sets the floor while the bench waits.
    function automatic void pause(input int cycles);
        command_t command;
        command.kind = COMMAND_IDLE;
        command.cycles = cycles;
        commands.push_back(command);
    endfunction

    // COUNTERS
    task automatic read_counter(input logic [2:0] address, output logic [31:0] value);
        tick();
        csr_addr = address;
        tick();
        value = csr_rdata;
    endtask

    task automatic settle();
        int     saved_percent;
        longint start_edge;
        saved_percent = return_percent;
        return_percent = 100;
        start_edge = edge_count;
        while (commands.size() != 0 || event_credits != 16 || expected.size() != 0 || results_held != 0) begin
            tick();
            if (edge_count - start_edge > 1000) begin
                fail($sformatf("bank stalled with %0d event credits, %0d results expected", event_credits, expected.size()));
            end
        end
        idle(8);
        return_percent = saved_percent;
        if (credit_pulses != events_sent) begin
            fail($sformatf("%0d event credits returned for %0d events", credit_pulses, events_sent));
        end
    endtask

    task automatic check_count(input logic [2:0] address, input longint expected_value, input string name);
        logic [31:0] value;
        read_counter(address, value);
        if (longint'(value) != expected_value) begin
            fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected_value));
        end
    endtask

    // Aged entries still held are counted once the idle scrubber has passed them.
    // An entry that aged during that pass would make the count depend on its position.
    task automatic count_aged_held(output longint aged_held);
        longint stamp;
        settle();
        idle(1100);
        stamp = now_stamp();
        aged_held = 0;
        for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < WAYS; w++) begin
                if (model_valid[s][w] && stamp - model_stamp[s][w] >= age_limit) begin
                    if (stamp - model_stamp[s][w] < age_limit + 600) begin
                        fail("entry too close to the age limit for an exact count");
                    end
                    aged_held++;
                end
            end
        end
    endtask

    task automatic change_limit(input longint limit);
        longint aged_held;
        count_aged_held(aged_held);
        for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < WAYS; w++) begin
                if (model_valid[s][w] && !model_young(s, w, now_stamp())) begin
                    model_valid[s][w] = 1'b0;
                end
            end
        end
        aged_counted += aged_held;
        age_limit = limit;
        cfg_age_limit = 22'(limit);
        tick();
    endtask

    task automatic check_counters();
        logic [31:0] aged;
        longint      aged_held;
        count_aged_held(aged_held);
        check_count(3'd0, expected_inserts, "inserts");
        check_count(3'd1, expected_matched, "matched");
        check_count(3'd2, expected_misses, "misses");
        check_count(3'd3, expected_overflow, "overflow");
        read_counter(3'd4, aged);
        aged_held += aged_counted;
        if (longint'(aged) < aged_held || longint'(aged) > aged_held + aged_replaced) begin
            fail($sformatf("aged counter %0d outside %0d to %0d", aged, aged_held, aged_held + aged_replaced));
        end
        if (stat_flags !== {6'd0, overflow_seen, 1'b1}) begin
            fail($sformatf("stat_flags %b", stat_flags));
        end
    endtask

    // RESET AND SWEEP
    task automatic reset_bank(input int cycles);
        longint release_edge;
        run();
        rst_n = 1'b0;
        tick();
        in_reset = 1'b1;
        armed = 1'b1;
        repeat (cycles - 1) begin
            tick();
            if (stat_flags !== 8'd0) begin
                fail("stat_flags not cleared by reset");
            end
        end
        rst_n = 1'b1;
        release_edge = edge_count + 1;
        model_clear();
        event_credits = 16;
        results_held = 0;
        events_sent = 0;
        credit_pulses = 0;
        while (stat_flags[0] !== 1'b1) begin
            tick();
            if (edge_count - release_edge > 300) begin
                fail("sweep did not end");
            end
        end
        if (edge_count - release_edge + 1 != 256) begin
            fail($sformatf("sweep took %0d cycles", edge_count - release_edge + 1));
        end
        if (stat_flags !== 8'd1 || csr_rdata !== 32'd0) begin
            fail("status or counter read not cleared after reset");
        end
        in_reset = 1'b0;
    endtask

    // RANDOM TRAFFIC
    // Sets are even, so that odd sets stay free for directed entries.
    task automatic random_traffic(input int count, input int set_count, input int idle_max, input int duplicate_percent);
        int          set;
        int          way;
        logic [25:0] key;
        repeat (count) begin
            set = (2 * $urandom_range(set_count - 1)) % SETS;
            way = $urandom_range(WAYS - 1);
            if ($urandom_range(1) == 0) begin
                key = 26'($urandom);
                if ($urandom_range(99) < duplicate_percent && model_young(set, way, now_stamp())) begin
                    key = model_key[set][way];
                end
                insert(set, key);
            end else if ($urandom_range(9) == 0 || !model_young(set, way, now_stamp())) begin
                complete(set, 26'($urandom));
            end else begin
                complete(set, model_key[set][way]);
            end
            idle($urandom_range(idle_max));
        end
    endtask

    // LATENCY
    task automatic expect_latency(input longint low, input longint high, input string name);
        longint sampled_edge;
        longint start_count;
        run();
        sampled_edge = last_event_edge;
        start_count = last_result_edge;
        while (last_result_edge == start_count) begin
            tick();
            if (edge_count - sampled_edge > 20) begin
                fail($sformatf("no result for %s", name));
            end
        end
        if (last_result_edge - sampled_edge < low || last_result_edge - sampled_edge > high) begin
            fail($sformatf("%s result %0d edges after its event", name, last_result_edge - sampled_edge));
        end
    endtask

    task automatic latency_checks();
        logic [25:0] key;
        for (int phase = 0; phase < 8; phase++) begin
            key = 26'h100 + 26'(phase);
            insert(41, key);
            idle(6 + phase);
            complete(41, key);
            expect_latency(2, 2, "isolated completion");
        end
        for (int phase = 0; phase < 4; phase++) begin
            key = 26'h200 + 26'(phase);
            insert(43, key);
            idle(6 + phase);
            insert(45, key + 26'd1);
            complete(43, key);
            expect_latency(2, 3, "completion behind a slot");
        end
    endtask

    // TESTS
    task automatic test_basic();
        latency_checks();

        // Full set and overflow
        for (int w = 0; w < WAYS; w++) begin
            insert(77, 26'h3000 + 26'(w));
        end
        insert(77, 26'h3010);
        settle();
        if (stat_flags[1] !== 1'b1) begin
            fail("OVERFLOW_SEEN not set");
        end
        complete(77, 26'h3002);
        insert(77, 26'h3011);
        complete(77, 26'h3011);
        change_limit(300);
        insert(79, 26'h3020);
        change_limit(64'h100000);
        check_counters();

        // Clear
        cfg_clear = 1'b1;
        model_clear_counters();
        tick();
        cfg_clear = 1'b0;
        for (int a = 0; a < 8; a++) begin
            check_count(3'(a), 0, "after clear");
        end
        if (stat_flags !== 8'd1) begin
            fail("clear left OVERFLOW_SEEN set");
        end

        // Random traffic with slow and fast credit return
        for (int round = 0; round < 6; round++) begin
            return_percent = (round % 3 == 0) ? 3 : 25 * round;
            random_traffic(600, 12, round % 3, 8);
        end
        return_percent = 60;
        check_counters();
        for (int a = 5; a < 8; a++) begin
            check_count(3'(a), 0, "unused address");
        end
    endtask

    task automatic test_duplicate();
        longint      base;
        logic [25:0] key;

        // Reused identifier: the younger copy is in the higher way
        key = {10'd3, 16'd7};
        jump_to(1000);
        insert_at(13, key, 1000, 8'h01);
        jump_to(50000);
        insert_at(13, key, 50000, 8'h02);
        idle(10);
        jump_to(50400);
        complete_at(13, key, 50400);
        expect_latency(4, 4, "multiple match");
        complete(13, key);

        // Younger copy in the lower way
        insert(15, 26'h111);
        insert(15, key);
        idle(10);
        complete(15, 26'h111);
        idle(10);
        insert(15, key);
        idle(10);
        complete(15, key);
        complete(15, key);
        complete(15, key);

        // Three copies, youngest in the middle way
        insert(17, key);
        insert(17, 26'h333);
        insert(17, key);
        idle(5);
        complete(17, 26'h333);
        idle(5);
        insert(17, key);
        idle(5);
        complete(17, key);
        complete(17, key);
        complete(17, key);
        complete(17, key);

        // Equal stamps go to the lower way
        run();
        base = now_stamp() + 1;
        insert_at(19, 26'h222, base, 8'h20);
        insert_at(19, key, base, 8'h21);
        insert_at(19, key, base, 8'h22);
        complete(19, key);
        complete(19, key);

        // Copies either side of the stamp wrap
        jump_to(STAMP_RANGE * 3 - 3);
        insert(21, key);
        idle(5);
        insert(21, key);
        idle(5);
        complete(21, key);
        complete(21, key);

        // An aged copy beside a young one is no second match
        change_limit(1000);
        insert(23, key);
        idle(990);
        insert(23, key);
        idle(13);
        complete(23, key);
        expect_latency(2, 2, "single unaged match");

        // Duplicates under random traffic
        change_limit(64'h100000);
        return_percent = 40;
        random_traffic(2000, 6, 1, 40);
        check_counters();
    endtask

    task automatic test_aging();
        longint      base;
        int          set;
        logic [25:0] key;

        // Limit at 2^21, one cycle either side of it
        change_limit(HALF_RANGE);
        base = now_stamp() + 1;
        insert_at(31, 26'h1a, base, 8'h31);
        idle(5);
        complete_at(31, 26'h1a, base + HALF_RANGE - 1);
        jump_to(base + HALF_RANGE + 20);
        run();
        base = now_stamp() + 1;
        insert_at(33, 26'h1b, base, 8'h32);
        idle(5);
        complete_at(33, 26'h1b, base + HALF_RANGE);
        jump_to(base + HALF_RANGE + 20);
        run();

        // Two copies 2^21 - 2 apart are both unaged and ordered correctly
        key = 26'h1c;
        base = now_stamp() + 1;
        insert_at(35, key, base, 8'h34);
        idle(5);
        insert_at(35, key, base + HALF_RANGE - 2, 8'h33);
        complete_at(35, key, base + HALF_RANGE - 1);
        complete_at(35, key, base + HALF_RANGE - 1);
        jump_to(base + HALF_RANGE + 20);

        // An aged way is reused by the lowest-way rule
        change_limit(1000);
        for (int w = 0; w < WAYS; w++) begin
            insert(37, 26'h40 + 26'(w));
            idle(249);
        end
        idle(150);
        insert(37, 26'h50);
        complete(37, 26'h41);
        complete(37, 26'h40);
        insert(37, 26'h51);
        idle(400);
        complete(37, 26'h42);
        complete(37, 26'h43);
        complete(37, 26'h50);
        complete(37, 26'h51);

        // The scrub reference follows the event stamps, so an idle entry lives until it ages
        for (int i = 0; i < 4; i++) begin
            jump_to(64'h400000 * longint'(5 + i) + 64'h1000 * longint'(2 * i) + 100);
            insert(49, 26'h70 + 26'(i));
            idle(900);
            complete(49, 26'h70 + 26'(i));
            insert(49, 26'h78 + 26'(i));
            idle(1100);
            complete(49, 26'h78 + 26'(i));
        end

        // Repeated keys in two sets against a short limit
        change_limit(4000);
        for (int i = 0; i < 1500; i++) begin
            set = 39 + 8 * $urandom_range(1);
            insert(set, 26'($urandom_range(7)));
            idle($urandom_range(6));
            for (int w = 0; w < WAYS; w++) begin
                if (model_young(set, w, now_stamp()) && now_stamp() - model_stamp[set][w] < 3000 && $urandom_range(3) == 0) begin
                    complete(set, model_key[set][w]);
                end
            end
        end
        idle(4700);

        // A limit of zero ages every entry at once
        change_limit(0);
        insert(51, 26'h60);
        complete(51, 26'h60);
        check_counters();
    endtask

    task automatic test_held();
        longint base;

        // A completion that waits upstream for 150 cycles, 71 cycles inside the limit
        change_limit(3000);
        base = now_stamp() + 1;
        insert_at(41, 26'h4f67, base, 8'h02);
        pause(2929 + 150);
        complete_at(41, 26'h4f67, base + 2929);
        expect_latency(2, 3, "completion held upstream");

        // The same wait at every age from 2,990 to 3,000 cycles
        for (int age = 2990; age <= 3000; age++) begin
            run();
            base = now_stamp() + 1;
            insert_at(43, 26'h4f00 + 26'(age), base, 8'h02);
            pause(age + 150);
            complete_at(43, 26'h4f00 + 26'(age), base + age);
        end

        // Held completions among random traffic in other sets
        for (int i = 0; i < 20; i++) begin
            run();
            base = now_stamp() + 1;
            insert_at(45, 26'h4e00 + 26'(i), base, 8'h02);
            random_traffic(40, 16, 3, 10);
            run();
            pause(2990 - (now_stamp() - base) + $urandom_range(200));
            complete_at(45, 26'h4e00 + 26'(i), base + 2990);
        end
        run();
        check_counters();
    endtask

    task automatic test_hotbank();
        logic [31:0] aged;
        longint      aged_edge;
        longint      start_edge;
        longint      start_events;
        longint      base;
        int          orphan_sets [4];

        change_limit(HALF_RANGE);
        return_percent = 100;

        // Under full load with no multiple match, a forced scrub takes one slot in 30
        random_traffic(200, 64, 0, 0);
        start_edge = edge_count;
        start_events = credit_pulses;
        random_traffic(3000, 64, 0, 0);
        $display("hot bank: %0d events in %0d cycles", credit_pulses - start_events, edge_count - start_edge);
        if ((credit_pulses - start_events) * 60 < (edge_count - start_edge) * 29 - 120 || (credit_pulses - start_events) * 60 > (edge_count - start_edge) * 29 + 120) begin
            fail("full-load rate is not 29 events in 60 cycles");
        end
        settle();

        // Orphans in odd sets
        orphan_sets = '{3, 101, 181, 255};
        base = now_stamp();
        foreach (orphan_sets[i]) begin
            insert(orphan_sets[i], 26'h2000000 + 26'(i));
        end
        settle();

        // Age the orphans, then hold the queue full
        jump_to(base + HALF_RANGE + 50);
        return_percent = 100;
        csr_addr = 3'd4;
        start_edge = edge_count + 1;
        start_events = events_sent;
        aged_edge = 0;
        while (aged_edge == 0) begin
            random_traffic(1, 64, 0, 5);
            aged = csr_rdata;
            if (aged == 32'd4) begin
                aged_edge = edge_count;
            end
            if (edge_count - start_edge > SWEEP_BOUND + 100) begin
                fail($sformatf("scrubber found %0d of 4 aged entries under full load", aged));
            end
        end
        $display("hot bank: aged entries counted %0d cycles after aging, %0d events in that time", aged_edge - start_edge, events_sent - start_events);
        if (aged_edge - start_edge > SWEEP_BOUND + 3) begin
            fail("sweep under full load took too long");
        end
        if ((events_sent - start_events) * 100 < (aged_edge - start_edge) * 45) begin
            fail("bank was not held at full load");
        end
        check_counters();
    endtask

    task automatic test_wrap();
        longint      orphan_stamp;
        longint      jump_edge;
        logic [25:0] key;

        // Match across the stamp wrap
        orphan_stamp = STAMP_RANGE - 6000;
        key = 26'h3a3a3a;
        jump_to(orphan_stamp);
        insert(61, key);
        jump_to(STAMP_RANGE - 10);
        insert(63, 26'h777);
        idle(30);
        complete(63, 26'h777);
        settle();

        // Orphan aged under load, then carried past the wrap of its own stamp
        jump_to(orphan_stamp + 64'h100000 + 100);
        jump_edge = edge_count + 1;
        return_percent = 80;
        while (edge_count - jump_edge < SWEEP_BOUND + 500) begin
            random_traffic(1, 40, 2, 5);
        end
        settle();
        jump_to(orphan_stamp + STAMP_RANGE + 100);
        complete(61, key);
        insert(61, 26'h3b3b3b);
        complete(61, 26'h3b3b3b);
        random_traffic(1000, 40, 1, 5);
        check_counters();
    endtask

    task automatic test_reset();
        for (int round = 0; round < 4; round++) begin
            return_percent = (round == 2) ? 3 : 50;
            random_traffic(200 + 37 * round, 10, 1, 10);
            reset_bank(16 + round);
            return_percent = 50;

            // First event in the first cycle after the sweep, then old keys miss
            insert(9, 26'h99);
            complete(9, 26'h99);
            for (int s = 0; s < 20; s += 2) begin
                complete(s, 26'($urandom));
            end
        end

        // Reset again in the middle of the sweep
        run();
        rst_n = 1'b0;
        in_reset = 1'b1;
        idle(16);
        rst_n = 1'b1;
        idle(100);
        reset_bank(16);
        random_traffic(300, 10, 1, 10);
        check_counters();
    endtask

    // MAIN
    initial begin
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 1'b0;
        evt_valid = 1'b0;
        evt_kind = 1'b0;
        evt_key = '0;
        evt_set = '0;
        evt_stamp = '0;
        evt_namespace = '0;
        evt_opcode = '0;
        evt_status = '0;
        res_credit = 1'b0;
        cfg_age_limit = 22'h100000;
        cfg_clear = 1'b0;
        csr_addr = '0;
        age_limit = 64'h100000;
        stamp_offset = 0;
        floor_stamp = 0;
        return_percent = 60;
        results_held = 0;
        last_result_edge = 0;
        last_event_edge = 0;
        idle_left = 0;
        failed = 1'b0;
        in_reset = 1'b0;
        armed = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "basic";
        end
        reset_bank(16);
        case (test_name)
            "basic": test_basic();
            "duplicate": test_duplicate();
            "aging": test_aging();
            "held": test_held();
            "hotbank": test_hotbank();
            "wrap": test_wrap();
            "reset": test_reset();
            default: fail("unknown test");
        endcase
        $display("test %s: %0d events, %0d inserts, %0d matched, %0d misses, %0d overflow", test_name, events_sent, expected_inserts, expected_matched, expected_misses, expected_overflow);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        repeat (200000) begin
            @(posedge core_clk);
        end
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
    end

endmodule
