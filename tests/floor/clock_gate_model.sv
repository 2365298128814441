// Behavioural model of the kit's latch clock gate, which Verilator cannot take from the kit's UDPs.
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);

    logic enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
