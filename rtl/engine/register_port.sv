module register_port (
    input  logic        clk_reg,
    input  logic        reg_reset_n,
    input  logic        clk_core,
    input  logic        core_reset_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] read_data
);

    logic        request_pin;
    logic        write_pin;
    logic [15:0] addr_pin;
    logic [31:0] wdata_pin;

    logic        request;
    logic        acknowledge_sync;

    logic        request_sync;
    logic        acknowledge;
    logic [31:0] core_rdata;

    // pin registers
    always_ff @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= reg_req;
        end
    end

    always_ff @(posedge clk_reg) begin
        write_pin <= reg_write;
        addr_pin <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // register side of the handshake
    // A new request waits until the core's acknowledge of the last one has
    // been seen low, so a stale acknowledge never completes it.
    always_ff @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            request <= 1'b0;
        end else if (!request && request_pin && !reg_ack && !acknowledge_sync) begin
            request <= 1'b1;
        end else if (request && reg_ack && !request_pin) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            reg_ack <= 1'b0;
        end else if (request && acknowledge_sync) begin
            reg_ack <= 1'b1;
        end else if (!request && !acknowledge_sync) begin
            reg_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk_reg) begin
        if (!request) begin
            access_write <= write_pin;
            access_addr <= addr_pin;
            access_wdata <= wdata_pin;
        end
    end

    always_ff @(posedge clk_reg) begin
        if (request && acknowledge_sync && !reg_ack) begin
            reg_rdata <= core_rdata;
        end
    end

    sync_bit u_acknowledge_sync (
        .clk(clk_reg),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

    // core side of the handshake
    // The acknowledge has no reset. A core reset must not drop it while the
    // request is still high, or the access would be made a second time after
    // the reset. It falls only once the request has fallen, in reset or not.
    sync_bit u_request_sync (
        .clk(clk_core),
        .d  (request),
        .q  (request_sync)
    );

    assign access = request_sync && !acknowledge && core_reset_n;

    always_ff @(posedge clk_core) begin
        if (!request_sync) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (access) begin
            core_rdata <= read_data;
        end
    end

endmodule
