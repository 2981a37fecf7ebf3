module egress_buffer (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         event_valid,
    input  logic [5:0]   event_slot,
    input  logic [255:0] event_record,

    input  logic         write_valid,
    input  logic [5:0]   write_slot,
    input  logic [127:0] write_quote,
    input  logic [2:0]   write_flags,

    input  logic         read_allowed,
    output logic         read_issue,
    output logic         data_valid,
    output logic [383:0] data_record,
    output logic [2:0]   data_flags
);

    logic         record_clk;
    logic         record_valid;
    logic [5:0]   record_slot;
    logic [255:0] record_data;

    logic [63:0]      done;
    logic [63:0][2:0] flags;
    logic [5:0]       head;
    logic [2:0]       read_flags;
    logic             read_pending;

    logic [3:0][63:0] record_read;
    logic [1:0][63:0] quote_read;
    logic             data_clk;

    // event bus register
    clock_gate u_record_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (event_valid),
        .scan_en  (scan_en),
        .gated_clk(record_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= event_valid;
        end
    end

    always_ff @(posedge record_clk) begin
        record_slot <= event_slot;
        record_data <= event_record;
    end

    // buffer macros
    for (genvar k = 0; k < 4; k++) begin : record_word
        regfile_64x64 u_regfile (
            .clk         (clk),
            .scan_en     (scan_en),
            .read_enable (read_issue),
            .read_addr   (head),
            .read_data   (record_read[k]),
            .write_enable(record_valid),
            .write_addr  (record_slot),
            .write_data  (record_data[64*k +: 64])
        );
    end

    for (genvar k = 0; k < 2; k++) begin : quote_word
        regfile_64x64 u_regfile (
            .clk         (clk),
            .scan_en     (scan_en),
            .read_enable (read_issue),
            .read_addr   (head),
            .read_data   (quote_read[k]),
            .write_enable(write_valid),
            .write_addr  (write_slot),
            .write_data  (write_quote[64*k +: 64])
        );
    end

    // slot flags
    // A slot is set done in the cycle its quote half is written. It is read
    // no earlier than the next cycle, so the macro never sees a read of the
    // word written at the same edge.
    always_ff @(posedge clk) begin
        if (write_valid) begin
            flags[write_slot] <= write_flags;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            done <= '0;
        end else begin
            if (read_issue) begin
                done[head] <= 1'b0;
            end
            if (write_valid) begin
                done[write_slot] <= 1'b1;
            end
        end
    end

    // head slot
    assign read_issue = done[head] && read_allowed;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= 6'd0;
        end else if (read_issue) begin
            head <= head + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        read_flags <= flags[head];
    end

    // read data register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_pending <= read_issue;
            data_valid <= read_pending;
        end
    end

    clock_gate u_data_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (read_pending),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_record <= {quote_read, record_read};
        data_flags <= read_flags;
    end

endmodule
