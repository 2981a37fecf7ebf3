module regfile_64x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data
);

    // no access during scan shift
    logic read_strobe;
    logic write_strobe;

    assign read_strobe = read_enable & ~scan_en;
    assign write_strobe = write_enable & ~scan_en;

    fakeregfile_64x64 u_macro (
        .rclk     (clk),
        .ren_in   (read_strobe),
        .raddr_in (read_addr),
        .rdata_out(read_data),
        .wclk     (clk),
        .wen_in   (write_strobe),
        .waddr_in (write_addr),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}})
    );

endmodule
