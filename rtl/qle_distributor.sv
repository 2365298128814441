// Hash distributor that sends the event FIFO head to its bank while that bank holds a credit.
module qle_distributor (
    input  logic             clock,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [21:0]      stamp,

    input  logic             head_valid,
    input  logic             head_kind,
    input  logic [25:0]      head_key,
    input  logic [6:0]       head_namespace,
    input  logic [7:0]       head_opcode,
    input  logic [15:0]      head_status,
    input  logic [21:0]      head_stamp,
    output logic             head_pop,

    output logic [3:0]       evt_valid,
    output logic             evt_kind,
    output logic [25:0]      evt_key,
    output logic [7:0]       evt_set,
    output logic [21:0]      evt_stamp,
    output logic [6:0]       evt_namespace,
    output logic [7:0]       evt_opcode,
    output logic [15:0]      evt_status,
    input  logic [3:0]       evt_credit
);

    logic [15:0]      command_id;
    logic [9:0]       queue_pair;
    logic [9:0]       queue_pair_reversed;
    logic [9:0]       hash;
    logic [1:0]       bank;
    logic [3:0]       bank_taken;
    logic [3:0]       credit_returned;
    logic [3:0][4:0]  credit_count;
    logic [3:0]       credit_available;
    logic             event_clock;

    // HASH
    assign command_id = head_key[15:0];
    assign queue_pair = head_key[25:16];

    always_comb begin
        for (int i = 0; i < 10; i++)
            queue_pair_reversed[9 - i] = queue_pair[i];
    end

    assign hash = command_id[9:0] ^ {4'b0000, command_id[15:10]} ^ queue_pair_reversed;
    assign bank = hash[9:8];

    // CREDITS
    always_ff @(posedge clock) begin
        if (!rst_n)
            credit_returned <= '0;
        else
            credit_returned <= evt_credit;
    end

    always_comb begin
        for (int b = 0; b < 4; b++)
            credit_available[b] = credit_count[b] != 5'd0;
    end

    assign head_pop = head_valid & credit_available[bank];

    always_comb begin
        for (int b = 0; b < 4; b++)
            bank_taken[b] = head_pop & (bank == 2'(b));
    end

    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            if (!rst_n)
                credit_count[b] <= 5'd16;
            else if (bank_taken[b] && !credit_returned[b])
                credit_count[b] <= credit_count[b] - 5'd1;
            else if (!bank_taken[b] && credit_returned[b])
                credit_count[b] <= credit_count[b] + 5'd1;
        end
    end

    // EVENT BUS
    always_ff @(posedge clock) begin
        if (!rst_n)
            evt_valid <= '0;
        else
            evt_valid <= bank_taken;
    end

    // Between events evt_stamp carries a stamp that no later event undercuts, and the
    // banks judge age against it while their queues are empty. It is the FIFO head's
    // stamp, or with the FIFO empty the stamp of an event that would reach the head now,
    // which left the ingress register six cycles ago.
    always_ff @(posedge clock) begin
        evt_stamp <= head_valid ? head_stamp : stamp - 22'd6;
    end

    // One data register feeds all four banks, because the bus runs along their north edges.
    qle_clock_gate u_event_gate (
        .clock      (clock),
        .enable     (head_pop),
        .test_enable(scan_en),
        .gated_clock(event_clock)
    );

    always_ff @(posedge event_clock) begin
        evt_kind      <= head_kind;
        evt_key       <= head_key;
        evt_set       <= hash[7:0];
        evt_namespace <= head_namespace;
        evt_opcode    <= head_opcode;
        evt_status    <= head_status;
    end

endmodule
