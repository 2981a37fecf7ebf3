module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg open;

    // transparent while the clock is low, as the cell's latch
    always @(CLK or ENA or SE) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
