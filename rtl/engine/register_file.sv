module register_file (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        access,
    input  logic        access_write,
    input  logic [15:0] access_addr,
    input  logic [31:0] access_wdata,
    output logic [31:0] read_data,

    input  logic        match_pulse,
    input  logic        miss_pulse,
    input  logic        reject_pulse,
    input  logic [3:0]  evicted,
    input  logic [1:0]  late,
    input  logic        ready,

    output logic        tol_en,
    output logic [31:0] tolerance
);

    localparam logic [15:0] ID_ADDR = 16'h0000;
    localparam logic [15:0] CONTROL_ADDR = 16'h0004;
    localparam logic [15:0] TOLERANCE_ADDR = 16'h0008;
    localparam logic [15:0] STATUS_ADDR = 16'h000C;
    localparam logic [15:0] MATCH_COUNT_ADDR = 16'h0010;
    localparam logic [15:0] MISS_COUNT_ADDR = 16'h0014;
    localparam logic [15:0] REJECT_COUNT_ADDR = 16'h0018;
    localparam logic [15:0] EVICT_COUNT_ADDR = 16'h001C;
    localparam logic [15:0] LATE_COUNT_ADDR = 16'h0020;

    localparam logic [31:0] ID_VALUE = 32'h414A4501;

    logic        count_en;
    logic        write_strobe;
    logic [1:0]  late_seen;
    logic        ready_seen;
    logic [2:0]  evict_total;
    logic [2:0]  late_total;

    logic [31:0] match_count;
    logic [31:0] miss_count;
    logic [31:0] reject_count;
    logic [31:0] evict_count;
    logic [31:0] late_count;

    // merge pulses and status
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            late_seen <= 2'b00;
            ready_seen <= 1'b0;
        end else begin
            late_seen <= late;
            ready_seen <= ready;
        end
    end

    // control and tolerance
    assign write_strobe = access && access_write;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tol_en <= 1'b1;
            count_en <= 1'b1;
            tolerance <= 32'hFFFF_FFFF;
        end else if (write_strobe) begin
            if (access_addr == CONTROL_ADDR) begin
                tol_en <= access_wdata[0];
                count_en <= access_wdata[1];
            end
            if (access_addr == TOLERANCE_ADDR) begin
                tolerance <= access_wdata;
            end
        end
    end

    // counters
    assign evict_total = 3'(evicted[0]) + 3'(evicted[1]) + 3'(evicted[2]) + 3'(evicted[3]);
    assign late_total = 3'(late_seen[0]) + 3'(late_seen[1]);

    clear_counter u_match_count (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (count_en),
        .clear    (write_strobe && access_addr == MATCH_COUNT_ADDR),
        .increment(3'(match_pulse)),
        .count    (match_count)
    );

    clear_counter u_miss_count (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (count_en),
        .clear    (write_strobe && access_addr == MISS_COUNT_ADDR),
        .increment(3'(miss_pulse)),
        .count    (miss_count)
    );

    clear_counter u_reject_count (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (count_en),
        .clear    (write_strobe && access_addr == REJECT_COUNT_ADDR),
        .increment(3'(reject_pulse)),
        .count    (reject_count)
    );

    clear_counter u_evict_count (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (count_en),
        .clear    (write_strobe && access_addr == EVICT_COUNT_ADDR),
        .increment(evict_total),
        .count    (evict_count)
    );

    clear_counter u_late_count (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (count_en),
        .clear    (write_strobe && access_addr == LATE_COUNT_ADDR),
        .increment(late_total),
        .count    (late_count)
    );

    // read mux
    always_comb begin
        case (access_addr)
            ID_ADDR: read_data = ID_VALUE;
            CONTROL_ADDR: read_data = {30'd0, count_en, tol_en};
            TOLERANCE_ADDR: read_data = tolerance;
            STATUS_ADDR: read_data = {31'd0, ready_seen};
            MATCH_COUNT_ADDR: read_data = match_count;
            MISS_COUNT_ADDR: read_data = miss_count;
            REJECT_COUNT_ADDR: read_data = reject_count;
            EVICT_COUNT_ADDR: read_data = evict_count;
            LATE_COUNT_ADDR: read_data = late_count;
            default: read_data = 32'd0;
        endcase
    end

endmodule
