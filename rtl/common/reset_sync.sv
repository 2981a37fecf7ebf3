module reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic reset_n
);

    logic synced_n;

    sync_bit u_sync (
        .clk(clk),
        .d  (reset_pin_n),
        .q  (synced_n)
    );

    // the tester drives the reset straight from the pin
    assign reset_n = test_mode ? reset_pin_n : synced_n;

endmodule
