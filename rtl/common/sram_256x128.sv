module sram_256x128 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // no access during scan shift, so shifting never corrupts the store
    logic chip_enable;
    logic write_enable;

    assign chip_enable = enable & ~scan_en;
    assign write_enable = write & ~scan_en;

    fakeram_256x128 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule
