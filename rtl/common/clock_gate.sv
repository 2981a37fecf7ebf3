module clock_gate (
    input  logic clk,
    input  logic reset_n,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // open while in reset, so gated registers take their reset values
    logic open;

    assign open = enable | ~reset_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (open),
        .SE  (scan_en),
        .GCLK(gated_clk)
    );

endmodule
