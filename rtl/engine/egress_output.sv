module egress_output (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         read_issue,
    output logic         read_allowed,

    input  logic         data_valid,
    input  logic [383:0] data_record,
    input  logic [2:0]   data_flags,

    output logic         egress_tvalid,
    input  logic         egress_tready,
    output logic [383:0] egress_tdata,
    output logic [7:0]   egress_tuser,

    output logic         credit_slot
);

    logic             transfer;
    logic [2:0]       outstanding;

    logic [386:0]     data_word;
    logic [2:0][386:0] queue;
    logic [2:0]       queue_clk;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       queue_count;
    logic             queue_empty;
    logic             push;
    logic             pop;

    logic             load;
    logic             available;
    logic             output_clk;
    logic [2:0]       output_flags;

    // read credits
    // At full rate four records are between the buffer and the port, one
    // each in the macros, the read data register and the output register
    // while the next read is issued. The queue holds the three that pile up
    // behind a stalled output register.
    assign transfer = egress_tvalid && egress_tready;
    assign read_allowed = !outstanding[2];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + 3'(read_issue) - 3'(transfer);
        end
    end

    // skid queue
    // Every record from the read data register is written at the write
    // pointer, so the wide clock-gate enables never wait for egress_tready.
    // Only the pointer advance depends on whether the output took it directly.
    assign data_word = {data_flags, data_record};
    assign queue_empty = queue_count == 2'd0;
    assign load = !egress_tvalid || egress_tready;
    assign available = data_valid || !queue_empty;
    assign pop = load && !queue_empty;
    assign push = data_valid && !(load && queue_empty);

    for (genvar i = 0; i < 3; i++) begin : entry
        clock_gate u_entry_gate (
            .clk      (clk),
            .reset_n  (reset_n),
            .enable   (data_valid && write_pointer == 2'(i)),
            .scan_en  (scan_en),
            .gated_clk(queue_clk[i])
        );

        logic [386:0] word;

        always_ff @(posedge queue_clk[i]) begin
            word <= data_word;
        end

        assign queue[i] = word;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            queue_count <= queue_count + 2'(push) - 2'(pop);
        end
    end

    // output register
    // egress_tready arrives late in the cycle, so it only opens the output
    // clock gate and steers the small pointer and valid flops.
    clock_gate u_output_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (load && available),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        {output_flags, egress_tdata} <= queue_empty ? data_word : queue[read_pointer];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            egress_tvalid <= 1'b0;
            credit_slot <= 1'b0;
        end else begin
            if (load) begin
                egress_tvalid <= available;
            end
            credit_slot <= transfer;
        end
    end

    assign egress_tuser = {5'd0, output_flags};

endmodule
