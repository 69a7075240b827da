// Behavioural models of the kit cells used by the RTL wrappers

module INVx2_ASAP7_75t_SL (
    input  A,
    output Y
);
    assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_SL (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx2_ASAP7_75t_SL (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    reg enable_latched;

    // transparent while CLK is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
