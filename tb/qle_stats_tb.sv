module qle_stats_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [383:0] CLEARED = {256'd0, 4'd0, 22'd0, 22'h3FFFFF, 48'd0, 32'd0};
    localparam int CYCLE_LIMIT = 1200000;

    // DUT
    logic        core_clk;
    logic        rst_n;
    logic        scan_en;
    logic        scan_in;
    logic        scan_out;
    logic        upd_valid;
    logic [6:0]  upd_namespace;
    logic [21:0] upd_latency;
    logic        upd_ready;
    logic        host_valid;
    logic [6:0]  host_namespace;
    logic        host_clear;
    logic        host_done;
    logic [3:0]  snap_addr;
    logic [31:0] snap_rdata;
    logic [3:0]  cfg_hist_shift;
    logic [7:0]  stat_flags;

    qle_stats dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .upd_valid     (upd_valid),
        .upd_namespace (upd_namespace),
        .upd_latency   (upd_latency),
        .upd_ready     (upd_ready),
        .host_valid    (host_valid),
        .host_namespace(host_namespace),
        .host_clear    (host_clear),
        .host_done     (host_done),
        .snap_addr     (snap_addr),
        .snap_rdata    (snap_rdata),
        .cfg_hist_shift(cfg_hist_shift),
        .stat_flags    (stat_flags)
    );

    // CLOCK
    real period_ns;

    initial begin
        period_ns = 1.25;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_clk = 1'b0;
        fork
            begin
                #(period_ns * CYCLE_LIMIT * 2.0);
                $display("BENCH FAIL: watchdog expired");
                $finish;
            end
        join_none
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // REFERENCE MODEL
    logic [383:0] model_record [128];
    logic [383:0] model_snapshot;
    logic [383:0] host_snapshot;
    logic [31:0]  model_rdata;
    bit           model_known;
    bit           model_rdata_known;
    bit           model_swept;
    bit           model_ready;
    bit           model_host_done;
    bit           model_snapshot_valid;
    bit           host_pending;
    int           host_request_namespace;
    bit           host_request_clear;
    int           host_stage;
    int           sweep_count;
    bit           last_taken;
    int           cycle_count;
    int           updates_taken;

    function automatic int bin_of(input longint latency, input int shift);
        if (latency < (64'd1 << shift))
            return 0;
        for (int k = 1; k < 15; k++) begin
            if (latency < (64'd1 << (shift + k)))
                return k;
        end
        return 15;
    endfunction

    function automatic logic [383:0] apply_update(input logic [383:0] record, input int latency, input int shift);
        logic [383:0] result;
        longint       sum;
        int           bin;
        result = record;
        if (record[31:0] == 32'hFFFF_FFFF)
            result[124] = 1'b1;
        else
            result[31:0] = record[31:0] + 32'd1;
        sum = longint'(record[79:32]) + longint'(latency);
        if (sum > 64'hFFFF_FFFF_FFFF) begin
            result[79:32] = 48'hFFFF_FFFF_FFFF;
            result[125] = 1'b1;
        end else begin
            result[79:32] = sum[47:0];
        end
        if (latency < int'(record[101:80]))
            result[101:80] = latency[21:0];
        if (latency > int'(record[123:102]))
            result[123:102] = latency[21:0];
        bin = bin_of(longint'(latency), shift);
        if (record[128 + 16 * bin +: 16] == 16'hFFFF)
            result[126] = 1'b1;
        else
            result[128 + 16 * bin +: 16] = record[128 + 16 * bin +: 16] + 16'd1;
        result[127] = 1'b1;
        return result;
    endfunction

    // The model takes the coming rising edge with the inputs as driven now.
    task automatic model_edge();
        model_rdata_known = model_known;
        if (model_snapshot_valid && snap_addr < 4'd12)
            model_rdata = model_snapshot[32 * snap_addr +: 32];
        else
            model_rdata = 32'd0;
        last_taken = 1'b0;
        if (!rst_n) begin
            model_known = 1'b1;
            model_swept = 1'b0;
            model_ready = 1'b0;
            model_host_done = 1'b0;
            model_snapshot_valid = 1'b0;
            host_pending = 1'b0;
            host_stage = 0;
            sweep_count = 0;
            foreach (model_record[n])
                model_record[n] = CLEARED;
            return;
        end
        model_host_done = 1'b0;
        if (host_stage > 0) begin
            host_stage--;
            if (host_stage == 0) begin
                model_snapshot = host_snapshot;
                model_snapshot_valid = 1'b1;
                model_host_done = 1'b1;
            end
        end
        if (!model_swept) begin
            sweep_count++;
        end else if (host_pending) begin
            host_snapshot = model_record[host_request_namespace];
            if (host_request_clear)
                model_record[host_request_namespace] = CLEARED;
            host_pending = 1'b0;
            host_stage = 2;
        end else if (upd_valid && model_ready) begin
            model_record[upd_namespace] = apply_update(model_record[upd_namespace], int'(upd_latency), int'(cfg_hist_shift));
            last_taken = 1'b1;
            updates_taken++;
        end
        if (host_valid) begin
            host_pending = 1'b1;
            host_request_namespace = int'(host_namespace);
            host_request_clear = host_clear;
        end
        model_swept = model_swept || sweep_count == 128;
        model_ready = model_swept && !host_pending;
    endtask

    // CHECKS
    task automatic fail(input string message);
        $display("BENCH FAIL: %s at cycle %0d", message, cycle_count);
        $finish;
    endtask

    task automatic check_outputs();
        if (model_known) begin
            if (upd_ready !== model_ready)
                fail($sformatf("upd_ready %b, expected %b", upd_ready, model_ready));
            if (host_done !== model_host_done)
                fail($sformatf("host_done %b, expected %b", host_done, model_host_done));
            if (stat_flags !== {7'd0, model_swept})
                fail($sformatf("stat_flags %h, expected %h", stat_flags, {7'd0, model_swept}));
        end
        if (model_rdata_known && snap_rdata !== model_rdata)
            fail($sformatf("snap_rdata %h, expected %h", snap_rdata, model_rdata));
    endtask

    task automatic expect_equal(input string name, input longint value, input longint expected);
        if (value != expected)
            fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    endtask

    // CYCLE
    // Idle request fields carry random values, so that the design is seen to ignore them.
    bit snap_fixed;

    task automatic cycle();
        if (!upd_valid) begin
            upd_namespace = 7'($urandom);
            upd_latency = 22'($urandom);
        end
        if (!host_valid) begin
            host_namespace = 7'($urandom);
            host_clear = 1'($urandom);
        end
        if (!snap_fixed)
            snap_addr = 4'($urandom);
        model_edge();
        @(negedge core_clk);
        check_outputs();
        cycle_count++;
        if (cycle_count > CYCLE_LIMIT)
            fail("cycle limit reached");
    endtask

    task automatic idle(input int cycles);
        upd_valid = 1'b0;
        repeat (cycles) cycle();
    endtask

    // STIMULUS
    task automatic reset_for(input int cycles);
        rst_n = 1'b0;
        repeat (cycles) cycle();
        rst_n = 1'b1;
    endtask

    task automatic wait_swept();
        while (!model_swept)
            cycle();
    endtask

    task automatic update(input int namespace, input int latency);
        upd_valid = 1'b1;
        upd_namespace = 7'(namespace);
        upd_latency = 22'(latency);
        do
            cycle();
        while (!last_taken);
        upd_valid = 1'b0;
    endtask

    task automatic update_with_host(input int namespace, input int latency, input int host, input bit clear);
        upd_valid = 1'b1;
        upd_namespace = 7'(namespace);
        upd_latency = 22'(latency);
        host_valid = 1'b1;
        host_namespace = 7'(host);
        host_clear = clear;
        cycle();
        host_valid = 1'b0;
        while (!last_taken)
            cycle();
        upd_valid = 1'b0;
    endtask

    task automatic host_request(input int namespace, input bit clear);
        host_valid = 1'b1;
        host_namespace = 7'(namespace);
        host_clear = clear;
        cycle();
        host_valid = 1'b0;
    endtask

    function automatic bit host_busy();
        return host_pending || host_stage > 0;
    endfunction

    task automatic wait_host();
        while (host_busy())
            cycle();
    endtask

    task automatic read_snapshot();
        snap_fixed = 1'b1;
        for (int w = 0; w < 16; w++) begin
            snap_addr = 4'(w);
            cycle();
        end
        snap_fixed = 1'b0;
    endtask

    task automatic host_read(input int namespace, input bit clear);
        wait_host();
        host_request(namespace, clear);
        wait_host();
        read_snapshot();
    endtask

    task automatic expect_snapshot(input string name, input longint count, input longint sum);
        expect_equal({name, " count"}, longint'(model_snapshot[31:0]), count);
        expect_equal({name, " sum"}, longint'(model_snapshot[79:32]), sum);
    endtask

    task automatic expect_full_bin(input string name, input int bin, input longint count, input int flags);
        expect_equal({name, " count"}, longint'(model_snapshot[31:0]), count);
        expect_equal({name, " value"}, longint'(model_snapshot[128 + 16 * bin +: 16]), 64'hFFFF);
        expect_equal({name, " flags"}, longint'(model_snapshot[127:124]), longint'(flags));
    endtask

    // Bins at the reset shift of 6, where every bin holds at least one latency.
    function automatic int latency_in_bin(input int bin);
        int low;
        int high;
        low = (bin == 0) ? 0 : 1 << (5 + bin);
        high = (bin == 15) ? 32'h3FFFFF : (1 << (6 + bin)) - 1;
        return int'($urandom_range(high, low));
    endfunction

    function automatic int pick_latency();
        case ($urandom_range(9))
            0: return 0;
            1: return 32'h3FFFFF;
            default: return int'({10'd0, 22'($urandom)} >> $urandom_range(21));
        endcase
    endfunction

    // Updates, host operations, shift changes and resets at random, with every namespace read at the end.
    task automatic random_traffic(input int cycles, input int load, input int host_rate, input int reset_rate);
        int namespaces [4];
        foreach (namespaces[n])
            namespaces[n] = $urandom_range(127);
        for (int i = 0; i < cycles; i++) begin
            if (!upd_valid || last_taken) begin
                upd_valid = $urandom_range(99) < load;
                if ($urandom_range(15) == 0)
                    upd_namespace = 7'($urandom);
                else
                    upd_namespace = 7'(namespaces[$urandom_range(3)]);
                upd_latency = 22'(pick_latency());
            end
            host_valid = model_swept && !host_busy() && $urandom_range(99) < host_rate;
            host_namespace = 7'(namespaces[$urandom_range(3)]);
            host_clear = 1'($urandom);
            if ($urandom_range(499) == 0)
                cfg_hist_shift = 4'($urandom);
            if (reset_rate > 0 && $urandom_range(reset_rate - 1) == 0) begin
                host_valid = 1'b0;
                reset_for($urandom_range(20, 1));
            end
            cycle();
        end
        upd_valid = 1'b0;
        host_valid = 1'b0;
        wait_swept();
        for (int n = 0; n < 4; n++)
            host_read(namespaces[n], 1'b0);
    endtask

    // TESTS
    task automatic test_forward();
        int latency;
        longint sum;

        // Same namespace at distances 1 to 4
        for (int distance = 1; distance <= 4; distance++) begin
            sum = 0;
            for (int i = 0; i < 6; i++) begin
                latency = pick_latency();
                sum += longint'(latency);
                update(distance, latency);
                idle(distance - 1);
            end
            host_read(distance, 1'b0);
            expect_snapshot("distance", 6, sum);
        end

        // A, B, A and A, B, B, A
        update(20, 100);
        update(21, 200);
        update(20, 300);
        host_read(20, 1'b0);
        expect_snapshot("A B A", 2, 400);
        host_read(21, 1'b0);
        expect_snapshot("A B A, B", 1, 200);
        update(22, 1);
        update(23, 2);
        update(23, 4);
        update(22, 8);
        host_read(22, 1'b0);
        expect_snapshot("A B B A", 2, 9);

        // Back to back on one namespace
        sum = 0;
        for (int i = 0; i < 100; i++) begin
            latency = pick_latency();
            sum += longint'(latency);
            update(30, latency);
        end
        host_read(30, 1'b0);
        expect_snapshot("back to back", 100, sum);

        // Read and clear between updates at distances 1 to 3
        for (int distance = 1; distance <= 3; distance++) begin
            update(40, 5);
            update(40, 6);
            update_with_host(41, 7, 40, 1'b1);
            idle(distance);
            update(40, 10);
            update(41, 11);
            update(40, 20);
            wait_host();
            read_snapshot();
            expect_snapshot("before clear", 2, 11);
            host_read(40, 1'b1);
            expect_snapshot("after clear", 2, 30);
            host_read(41, 1'b1);
        end

        // Read and clear against an update in the same edge
        update(42, 3);
        update_with_host(42, 4, 42, 1'b1);
        update(42, 5);
        wait_host();
        read_snapshot();
        expect_snapshot("same edge", 2, 7);
        host_read(42, 1'b0);
        expect_snapshot("same edge, later", 1, 5);

        // Few namespaces at random spacing
        begin
            int namespaces [3];
            namespaces = '{50, 51, 127};
            for (int i = 0; i < 3000; i++) begin
                update(namespaces[$urandom_range(2)], pick_latency());
                if ($urandom_range(3) == 0)
                    idle($urandom_range(3, 1));
            end
            foreach (namespaces[n])
                host_read(namespaces[n], 1'b0);
        end
    endtask

    task automatic test_host();
        random_traffic(30000, 80, 10, 0);
        random_traffic(10000, 100, 30, 0);
    endtask

    task automatic test_histogram();
        int shifts [6];
        int bin_table [8][3];

        // Bin edges from the record table
        bin_table = '{
            '{6, 63, 0}, '{6, 64, 1}, '{6, 127, 1}, '{6, 128, 2},
            '{6, 1048575, 14}, '{6, 1048576, 15}, '{0, 0, 0}, '{0, 1, 1}
        };
        foreach (bin_table[i])
            expect_equal("model bin", longint'(bin_of(longint'(bin_table[i][1]), bin_table[i][0])), longint'(bin_table[i][2]));

        shifts = '{0, 1, 6, 8, 9, 15};
        foreach (shifts[s]) begin
            cfg_hist_shift = 4'(shifts[s]);
            update(60 + s, 0);
            update(60 + s, 1);
            update(60 + s, 32'h3FFFFF);
            for (int k = 1; k < 22; k++) begin
                update(60 + s, (1 << k) - 1);
                update(60 + s, 1 << k);
            end
            host_read(60 + s, 1'b1);
            expect_equal("minimum", longint'(model_snapshot[101:80]), 0);
            expect_equal("maximum", longint'(model_snapshot[123:102]), 64'h3FFFFF);
        end

        // Shift changed between back-to-back updates
        for (int i = 0; i < 200; i++) begin
            cfg_hist_shift = 4'($urandom);
            update(70, pick_latency());
        end
        cfg_hist_shift = 4'd6;
        host_read(70, 1'b0);

        // Minimum and maximum of one update, and of a cleared record
        update(71, 1000);
        host_read(71, 1'b1);
        expect_equal("single minimum", longint'(model_snapshot[101:80]), 1000);
        expect_equal("single maximum", longint'(model_snapshot[123:102]), 1000);
        host_read(71, 1'b0);
        expect_equal("cleared record", longint'(model_snapshot == CLEARED), 1);
    endtask

    // Every bin is filled to 0xFFFF through the forward paths, read while full and pushed past it.
    task automatic test_saturation();
        int namespaces [16];
        int remaining [16];
        int active [$];
        int next_bin;
        int slot;
        int bin;

        foreach (namespaces[k]) begin
            namespaces[k] = 80 + k;
            remaining[k] = 16'hFFFF;
        end

        // Fill four bins at a time in random order
        active = {0, 1, 2, 3};
        next_bin = 4;
        while (active.size() > 0) begin
            slot = $urandom_range(active.size() - 1);
            bin = active[slot];
            update(namespaces[bin], latency_in_bin(bin));
            remaining[bin]--;
            if (remaining[bin] == 0) begin
                if (next_bin < 16) begin
                    active[slot] = next_bin;
                    next_bin++;
                end else begin
                    active.delete(slot);
                end
            end
        end

        // Full bins read twice
        // The first read takes its slot while an update to another namespace waits with a latency in the
        // same bin, so that the read stage sees that bin selected. Neither read may change the record.
        for (int k = 0; k < 16; k++) begin
            wait_host();
            host_request(namespaces[k], 1'b0);
            update(127, latency_in_bin(k));
            wait_host();
            read_snapshot();
            expect_full_bin("full bin", k, 65535, 4'b1000);
            host_read(namespaces[k], 1'b0);
            expect_full_bin("full bin read again", k, 65535, 4'b1000);
        end

        // Past the full bins at distances 1 and 2
        for (int k = 0; k < 16; k++) begin
            update(namespaces[k], latency_in_bin(k));
            update(namespaces[(k + 1) % 16], latency_in_bin((k + 1) % 16));
            update(namespaces[k], latency_in_bin(k));
        end
        for (int k = 0; k < 16; k++) begin
            host_read(namespaces[k], 1'b1);
            expect_full_bin("saturated bin", k, 65538, 4'b1100);
            host_read(namespaces[k], 1'b0);
            expect_equal("record after clear", longint'(model_snapshot == CLEARED), 1);
        end
        host_read(127, 1'b0);
    endtask

    task automatic test_reset();
        int lengths [5];
        int sweep_cycles;

        // Every record swept from the start state
        for (int n = 0; n < 128; n++)
            host_read(n, 1'b0);

        lengths = '{1, 2, 16, 5, 16};
        foreach (lengths[i]) begin
            random_traffic(500 + $urandom_range(300), 90, 20, 0);
            update(i, 17);
            host_request(i, 1'b0);
            repeat ($urandom_range(3)) cycle();
            upd_valid = 1'b1;
            upd_namespace = 7'(i);
            upd_latency = 22'd33;
            reset_for(lengths[i]);

            // Access in the first cycle after reset
            host_request(i, 1'b0);
            sweep_cycles = 1;
            while (!model_swept) begin
                cycle();
                sweep_cycles++;
            end
            expect_equal("sweep cycles", longint'(sweep_cycles), 128);
            while (!last_taken)
                cycle();
            upd_valid = 1'b0;
            wait_host();
            read_snapshot();
            expect_snapshot("request during sweep", 0, 0);
            host_read(i, 1'b0);
            expect_snapshot("update held over reset", 1, 33);
        end

        // Reset during the sweep
        reset_for(16);
        repeat (60) cycle();
        reset_for(3);
        sweep_cycles = 0;
        while (!model_swept) begin
            cycle();
            sweep_cycles++;
        end
        expect_equal("sweep cycles after a reset in the sweep", longint'(sweep_cycles), 128);

        random_traffic(4000, 90, 20, 400);
        for (int n = 0; n < 128; n++)
            host_read(n, 1'b0);
    endtask

    // MAIN
    initial begin
        string test;
        int seed;

        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 1'b0;
        upd_valid = 1'b0;
        upd_namespace = '0;
        upd_latency = '0;
        host_valid = 1'b0;
        host_namespace = '0;
        host_clear = 1'b0;
        snap_addr = '0;
        cfg_hist_shift = 4'd6;
        snap_fixed = 1'b0;
        model_known = 1'b0;
        model_rdata_known = 1'b0;
        model_snapshot_valid = 1'b0;
        host_pending = 1'b0;
        host_stage = 0;
        last_taken = 1'b0;
        cycle_count = 0;
        updates_taken = 0;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test))
            test = "forward";

        reset_for(16);
        wait_swept();
        case (test)
            "forward": test_forward();
            "host": test_host();
            "histogram": test_histogram();
            "saturation": test_saturation();
            "reset": test_reset();
            "random": random_traffic(30000, 70, 5, 3000);
            default: fail({"unknown test ", test});
        endcase
        idle(4);
        $display("FIGURE cycles %0d", cycle_count);
        $display("updates taken %0d", updates_taken);
        $display("BENCH PASS");
        $finish;
    end

endmodule
