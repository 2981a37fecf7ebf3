`timescale 1ps / 1ps

module reset_xcheck_top;

    localparam int CORE_PERIOD = 1176;
    localparam int REG_PERIOD = 10000;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int REG_RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 1500;
    localparam int RECORDS_OUT = 2;

    logic         clk_core = 1'b0;
    logic         clk_reg = 1'b0;
    logic         rst_core_n = 1'bx;
    logic         rst_reg_n = 1'bx;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    logic         ref_tvalid = 1'b0;
    logic         ref_tready;
    logic [255:0] ref_tdata = 'x;
    logic [0:0]   ref_tuser = 'x;
    logic         evt_tvalid = 1'b0;
    logic         evt_tready;
    logic [255:0] evt_tdata = 'x;
    logic [0:0]   evt_tuser = 'x;

    logic         egress_tvalid;
    logic         egress_tready = 1'b0;
    logic [383:0] egress_tdata;
    logic [7:0]   egress_tuser;

    logic         reg_req = 1'b0;
    logic         reg_write = 1'bx;
    logic [15:0]  reg_addr = 'x;
    logic [31:0]  reg_wdata = 'x;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    engine dut (.*);

    // clocks, with the register clock at an unrelated phase
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #3300;
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    // The pins start unknown, as at power-up. rst_reg_n falls at 0.1 ns and
    // rst_core_n at core_reset_ps, the same time unless moved, and each stays
    // low for exactly its minimum number of rising edges.
    int core_edges = 0;
    int reg_edges = 0;
    bit core_checked = 1'b0;
    bit reg_checked = 1'b0;

    int core_reset_ps = 100;

    initial begin
        void'($value$plusargs("core_reset_ps=%d", core_reset_ps));
        #100;
        rst_reg_n = 1'b0;
        #(core_reset_ps - 100);
        rst_core_n = 1'b0;
    end

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            core_edges++;
        end
        if (core_edges == CORE_RESET_CYCLES && rst_core_n === 1'b0) begin
            core_checked = 1'b1;
            #(CORE_PERIOD / 4) rst_core_n = 1'b1;
        end
    end

    always @(posedge clk_reg) begin
        if (rst_reg_n === 1'b0) begin
            reg_edges++;
        end
        if (reg_edges == REG_RESET_CYCLES && rst_reg_n === 1'b0) begin
            reg_checked = 1'b1;
            #(REG_PERIOD / 4) rst_reg_n = 1'b1;
        end
    end

    // checks, in the middle of each cycle
    int unknown_ref_tready = 0;
    int unknown_evt_tready = 0;
    int unknown_egress_tvalid = 0;
    int unknown_egress_data = 0;
    int unknown_reg_ack = 0;
    int unknown_reg_rdata = 0;
    int records_out = 0;
    int core_samples = 0;
    int reg_samples = 0;

    function automatic bit unknown(input logic [383:0] value);
        return ^value === 1'bx;
    endfunction

    task automatic note(input string name, inout int count);
        if (count == 0) begin
            $display("reset_xcheck: %s unknown at %0d ps", name, $time);
        end
        count++;
    endtask

    always @(negedge clk_core) begin
        if (core_checked) begin
            core_samples++;
            if (unknown(ref_tready)) note("ref_tready", unknown_ref_tready);
            if (unknown(evt_tready)) note("evt_tready", unknown_evt_tready);
            if (unknown(egress_tvalid)) note("egress_tvalid", unknown_egress_tvalid);
            if (egress_tvalid === 1'b1 && (unknown(egress_tdata) || unknown(egress_tuser))) begin
                note("egress_tdata or egress_tuser with egress_tvalid", unknown_egress_data);
            end
        end
    end

    always @(negedge clk_reg) begin
        if (reg_checked) begin
            reg_samples++;
            if (unknown(reg_ack)) note("reg_ack", unknown_reg_ack);
            if (reg_ack === 1'b1 && unknown(reg_rdata)) note("reg_rdata with reg_ack", unknown_reg_rdata);
        end
    end

    always @(posedge clk_core) begin
        if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
            records_out++;
        end
    end

    // records
    function automatic logic [255:0] record(input logic [47:0] timestamp, input logic [23:0] key);
        logic [255:0] value;
        value = '0;
        value[47:0] = timestamp;
        value[71:48] = key;
        value[199:72] = {4{timestamp[31:0] ^ 32'h5A5A_0000}};
        return value;
    endfunction

    task automatic send_reference(input logic [255:0] data, input logic watermark);
        @(negedge clk_core);
        ref_tvalid = 1'b1;
        ref_tdata = data;
        ref_tuser = watermark;
        do @(posedge clk_core); while (ref_tready !== 1'b1);
        @(negedge clk_core);
        ref_tvalid = 1'b0;
        ref_tdata = 'x;
        ref_tuser = 'x;
    endtask

    task automatic send_event(input logic [255:0] data, input logic watermark);
        @(negedge clk_core);
        evt_tvalid = 1'b1;
        evt_tdata = data;
        evt_tuser = watermark;
        do @(posedge clk_core); while (evt_tready !== 1'b1);
        @(negedge clk_core);
        evt_tvalid = 1'b0;
        evt_tdata = 'x;
        evt_tuser = 'x;
    endtask

    // The sink is not ready during reset, so egress_tvalid can only leave
    // reset through its own reset. Afterwards it stalls every third cycle.
    int sink_cycle = 0;

    always @(negedge clk_core) begin
        if (rst_core_n === 1'b1) begin
            sink_cycle++;
            egress_tready = sink_cycle % 3 != 0;
        end
    end

    // one match and one miss once both resets are over
    initial begin
        wait (rst_core_n === 1'b1);
        fork
            begin
                send_reference(record(48'd100, 24'h00A1B2), 1'b0);
                send_reference(record(48'd1000, 24'h0), 1'b1);
            end
            begin
                send_event(record(48'd200, 24'h00A1B2), 1'b0);
                send_event(record(48'd300, 24'h0C3D4E), 1'b0);
                send_event(record(48'd1000, 24'h0), 1'b1);
            end
        join
    end

    // a read of ID
    bit read_done = 1'b0;

    initial begin
        wait (rst_reg_n === 1'b1 && rst_core_n === 1'b1);
        @(negedge clk_reg);
        reg_write = 1'b0;
        reg_addr = 16'h0000;
        reg_wdata = '0;
        @(negedge clk_reg);
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        reg_write = 1'bx;
        reg_addr = 'x;
        reg_wdata = 'x;
        read_done = 1'b1;
    end

    initial begin
        repeat (RUN_CYCLES) @(posedge clk_core);
        $display("reset_xcheck: known from core edge %0d and register edge %0d of reset, %0d core and %0d register cycles checked",
                 CORE_RESET_CYCLES, REG_RESET_CYCLES, core_samples, reg_samples);
        $display("reset_xcheck: unknown samples ref_tready %0d, evt_tready %0d, egress_tvalid %0d, egress data %0d, reg_ack %0d, reg_rdata %0d",
                 unknown_ref_tready, unknown_evt_tready, unknown_egress_tvalid, unknown_egress_data,
                 unknown_reg_ack, unknown_reg_rdata);
        $display("reset_xcheck: %0d egress records of %0d, register read %0s",
                 records_out, RECORDS_OUT, read_done ? "done" : "not finished");
        if (unknown_ref_tready + unknown_evt_tready + unknown_egress_tvalid + unknown_egress_data
                + unknown_reg_ack + unknown_reg_rdata == 0 && records_out == RECORDS_OUT && read_done) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
