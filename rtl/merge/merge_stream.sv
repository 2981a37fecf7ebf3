module merge_stream #(
    parameter int WIDTH = 256
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             tvalid,
    output logic             tready,
    input  logic [WIDTH-1:0] tdata,
    input  logic             tuser,

    output logic             late,
    output logic [47:0]      floor_ts,
    output logic             idle,

    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_record,
    output logic [23:0]      head_hash,
    output logic [47:0]      next_ts
);

    // port register
    logic             port_tvalid;
    logic             port_tready;
    logic             port_tuser;
    logic [WIDTH-1:0] port_tdata;
    logic             accept;
    logic             port_record;

    always_ff @(posedge clk) begin
        port_tvalid <= tvalid;
        port_tuser <= tuser;
        port_tdata <= tdata;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            port_tready <= 1'b0;
        else
            port_tready <= tready;
    end

    assign accept = port_tvalid & port_tready;
    assign port_record = accept & ~port_tuser;

    // floor clamp
    logic        below;
    logic [47:0] clamped_ts;

    assign below = port_tdata[47:0] < floor_ts;
    assign clamped_ts = below ? floor_ts : port_tdata[47:0];

    always_ff @(posedge clk) begin
        if (!reset_n)
            floor_ts <= '0;
        else if (accept & ~below)
            floor_ts <= port_tdata[47:0];
    end

    logic             clamp_valid;
    logic             clamp_clk;
    logic [WIDTH-1:0] clamp_record;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clamp_valid <= 1'b0;
            late <= 1'b0;
        end else begin
            clamp_valid <= port_record;
            late <= port_record & below;
        end
    end

    clock_gate u_clamp_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (port_record),
        .scan_en  (scan_en),
        .gated_clk(clamp_clk)
    );

    always_ff @(posedge clamp_clk) begin
        clamp_record <= {port_tdata[WIDTH-1:48], clamped_ts};
    end

    // fifo control
    // A read is issued only while the records already read and not yet popped
    // leave room in the prefetch queue. The pop of this cycle counts as room, so
    // four queue entries cover the four-cycle loop from read to pop.
    logic [5:0] write_addr;
    logic [5:0] read_addr;
    logic [6:0] stored;
    logic [2:0] claimed;
    logic       stored_any;
    logic       issue;
    logic       fetch_valid;

    assign stored_any = stored != 7'd0;
    assign issue = stored_any & (~claimed[2] | pop);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_addr <= '0;
            read_addr <= '0;
            stored <= '0;
            claimed <= '0;
            fetch_valid <= 1'b0;
        end else begin
            write_addr <= write_addr + {5'd0, clamp_valid};
            read_addr <= read_addr + {5'd0, issue};
            stored <= stored + {6'd0, clamp_valid} - {6'd0, issue};
            claimed <= claimed + {2'd0, issue} - {2'd0, pop};
            fetch_valid <= issue;
        end
    end

    // ingress flow control
    // Every beat that may still arrive counts against the fifo: the port and
    // clamp registers, the beat accepted at the coming edge and the one after.
    logic [7:0] backlog;

    assign backlog = {1'b0, stored} + {7'd0, accept} + {7'd0, clamp_valid} + {7'd0, tready};

    always_ff @(posedge clk) begin
        if (!reset_n)
            tready <= 1'b0;
        else
            tready <= backlog < 8'd64;
    end

    // fifo macros
    logic [255:0] write_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0] read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign write_data = 256'(clamp_record);

    for (genvar m = 0; m < 4; m++) begin : g_macro
        regfile_64x64 u_fifo (
            .clk         (clk),
            .scan_en     (scan_en),
            .read_enable (stored_any),
            .read_addr   (read_addr),
            .read_data   (read_data[64*m +: 64]),
            .write_enable(clamp_valid),
            .write_addr  (write_addr),
            .write_data  (write_data[64*m +: 64])
        );
    end

    // read data register
    logic             read_clk;
    logic             read_valid;
    logic [WIDTH-1:0] read_record;

    clock_gate u_read_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (fetch_valid),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_record <= read_data[WIDTH-1:0];
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            read_valid <= 1'b0;
        else
            read_valid <= fetch_valid;
    end

    // key hash
    logic             hashed_valid;
    logic [WIDTH-1:0] hashed_record;
    logic [23:0]      hashed_key;

    merge_hash #(
        .WIDTH(WIDTH)
    ) u_hash (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (read_valid),
        .in_record (read_record),
        .out_valid (hashed_valid),
        .out_record(hashed_record),
        .out_hash  (hashed_key)
    );

    // prefetch queue
    logic [WIDTH+23:0] head_entry;

    merge_queue #(
        .WIDTH(WIDTH + 24)
    ) u_queue (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (hashed_valid),
        .in_entry  ({hashed_key, hashed_record}),
        .pop       (pop),
        .head_valid(head_valid),
        .head_entry(head_entry),
        .next_ts   (next_ts)
    );

    assign head_record = head_entry[WIDTH-1:0];
    assign head_hash = head_entry[WIDTH+23:WIDTH];

    // no record anywhere between the port register and the head
    assign idle = ~port_record & ~clamp_valid & ~stored_any & (claimed == 3'd0);

endmodule
