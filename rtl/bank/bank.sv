module bank (
    input  logic         clk_core,
    input  logic         reset_n,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [2:0]   scan_out,

    input  logic         dispatch_valid,
    input  logic         dispatch_op,
    input  logic [7:0]   dispatch_set,
    input  logic [13:0]  dispatch_tag,
    input  logic [47:0]  dispatch_ts,
    input  logic [127:0] dispatch_quote,
    input  logic [5:0]   dispatch_slot,

    output logic         result_valid,
    output logic [5:0]   result_slot,
    output logic         result_found,
    output logic [47:0]  result_ref_ts,
    output logic [127:0] result_quote,
    output logic [47:0]  result_evt_ts,
    output logic         evict,
    output logic         credit_window
);

    localparam int WINDOW_DEPTH = 10;

    assign scan_out = 3'b000;

    // local reset
    logic local_reset_n;

    always_ff @(posedge clk_core) begin
        local_reset_n <= reset_n;
    end

    // dispatch port register
    logic         port_valid;
    logic         port_op;
    logic [7:0]   port_set;
    logic [13:0]  port_tag;
    logic [47:0]  port_ts;
    logic [127:0] port_quote;
    logic [5:0]   port_slot;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n)
            port_valid <= 1'b0;
        else
            port_valid <= dispatch_valid;
    end

    always_ff @(posedge clk_core) begin
        port_op <= dispatch_op;
        port_set <= dispatch_set;
        port_tag <= dispatch_tag;
        port_ts <= dispatch_ts;
        port_quote <= dispatch_quote;
        port_slot <= dispatch_slot;
    end

    // store clear
    logic       clearing;
    logic [7:0] clear_set;
    logic       clear_done;

    assign clear_done = clearing & (clear_set == 8'hff);

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            clearing <= 1'b1;
            clear_set <= '0;
        end else if (clearing) begin
            clearing <= ~clear_done;
            clear_set <= clear_set + 8'd1;
        end
    end

    // read request stage
    logic         request_valid;
    logic         request_read;
    logic         request_op;
    logic [7:0]   request_set;
    logic [13:0]  request_tag;
    logic [47:0]  request_ts;
    logic [127:0] request_quote;
    logic [5:0]   request_slot;
    logic         request_clk;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            request_valid <= 1'b0;
            request_read <= 1'b0;
        end else begin
            request_valid <= port_valid;
            request_read <= port_valid & ~clearing;
        end
    end

    clock_gate u_request_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (port_valid),
        .scan_en  (scan_en),
        .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_op <= port_op;
        request_set <= port_set;
        request_tag <= port_tag;
        request_ts <= port_ts;
        request_quote <= port_quote;
        request_slot <= port_slot;
    end

    // macro requests
    // One register set beside the macros carries the clear, the reads and the
    // write-backs. The clear comes first, then a read, then a write-back, which
    // the window offers only when the port register is empty.
    logic         pick_valid;
    logic         write_back;
    logic         write_way;
    logic [7:0]   write_set;
    logic [61:0]  write_word;
    logic [127:0] write_quote;

    logic [1:0]   meta_enable;
    logic [1:0]   quote_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    logic [63:0]  meta_wdata;
    logic [127:0] quote_wdata;
    logic [1:0]   write_ways;
    logic         wdata_clk;

    assign write_ways = {write_back & write_way, write_back & ~write_way};

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            meta_enable <= '0;
            quote_enable <= '0;
        end else if (clearing) begin
            meta_enable <= 2'b11;
            quote_enable <= 2'b00;
        end else if (port_valid) begin
            meta_enable <= 2'b11;
            quote_enable <= 2'b11;
        end else begin
            meta_enable <= write_ways;
            quote_enable <= write_ways;
        end
    end

    always_ff @(posedge clk_core) begin
        memory_write <= clearing | ~port_valid;
        if (clearing)
            memory_address <= clear_set;
        else if (port_valid)
            memory_address <= port_set;
        else
            memory_address <= write_set;
    end

    clock_gate u_wdata_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (clearing | pick_valid),
        .scan_en  (scan_en),
        .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        meta_wdata <= clearing ? 64'd0 : {2'b01, write_word};
        quote_wdata <= write_quote;
    end

    // macros
    logic [1:0][63:0]  meta_rdata;
    logic [1:0][127:0] quote_rdata;

    sram_256x64 u_meta0 (
        .clk    (clk_core),
        .scan_en(scan_en),
        .enable (meta_enable[0]),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (meta_wdata),
        .rdata  (meta_rdata[0])
    );

    sram_256x64 u_meta1 (
        .clk    (clk_core),
        .scan_en(scan_en),
        .enable (meta_enable[1]),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (meta_wdata),
        .rdata  (meta_rdata[1])
    );

    sram_256x128 u_quote0 (
        .clk    (clk_core),
        .scan_en(scan_en),
        .enable (quote_enable[0]),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (quote_wdata),
        .rdata  (quote_rdata[0])
    );

    sram_256x128 u_quote1 (
        .clk    (clk_core),
        .scan_en(scan_en),
        .enable (quote_enable[1]),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (quote_wdata),
        .rdata  (quote_rdata[1])
    );

    // lookup stage, macro data arriving
    logic         lookup_valid;
    logic         lookup_read;
    logic         lookup_op;
    logic [7:0]   lookup_set;
    logic [13:0]  lookup_tag;
    logic [47:0]  lookup_ts;
    logic [127:0] lookup_quote;
    logic [5:0]   lookup_slot;
    logic         lookup_clk;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            lookup_valid <= 1'b0;
            lookup_read <= 1'b0;
        end else begin
            lookup_valid <= request_valid;
            lookup_read <= request_read;
        end
    end

    clock_gate u_lookup_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (request_valid),
        .scan_en  (scan_en),
        .gated_clk(lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_op <= request_op;
        lookup_set <= request_set;
        lookup_tag <= request_tag;
        lookup_ts <= request_ts;
        lookup_quote <= request_quote;
        lookup_slot <= request_slot;
    end

    // read data register
    logic [1:0][63:0]  read_meta;
    logic [1:0][127:0] read_quote;
    logic              read_clk;

    clock_gate u_read_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (lookup_read),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_meta <= meta_rdata;
        read_quote <= quote_rdata;
    end

    // decision stage
    logic         decide_valid;
    logic         decide_read;
    logic         decide_op;
    logic [7:0]   decide_set;
    logic [13:0]  decide_tag;
    logic [47:0]  decide_ts;
    logic [127:0] decide_quote;
    logic [5:0]   decide_slot;
    logic         decide_clk;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            decide_valid <= 1'b0;
            decide_read <= 1'b0;
        end else begin
            decide_valid <= lookup_valid;
            decide_read <= lookup_read;
        end
    end

    clock_gate u_decide_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (lookup_valid),
        .scan_en  (scan_en),
        .gated_clk(decide_clk)
    );

    always_ff @(posedge decide_clk) begin
        decide_op <= lookup_op;
        decide_set <= lookup_set;
        decide_tag <= lookup_tag;
        decide_ts <= lookup_ts;
        decide_quote <= lookup_quote;
        decide_slot <= lookup_slot;
    end

    // forwarding window
    logic                         arrive;
    logic                         arrive_way;
    logic                         same_set;
    logic [1:0]                   held;
    logic [1:0][WINDOW_DEPTH-1:0] held_slot;
    logic [1:0][13:0]             held_tag;
    logic [1:0][47:0]             held_ts;
    logic [WINDOW_DEPTH-1:0]      newest;
    logic [1:0][WINDOW_DEPTH-1:0] quote_source;
    logic [1:0][127:0]            source_quote;
    logic                         retire_any;
    logic                         drop_any;

    bank_window #(
        .DEPTH(WINDOW_DEPTH)
    ) u_window (
        .clk         (clk_core),
        .reset_n     (local_reset_n),
        .scan_en     (scan_en),
        .running     (~clearing),
        .port_valid  (port_valid),
        .request_set (request_set),
        .lookup_set  (lookup_set),
        .decide_set  (decide_set),
        .decide_tag  (decide_tag),
        .decide_ts   (decide_ts),
        .decide_quote(decide_quote),
        .arrive      (arrive),
        .arrive_way  (arrive_way),
        .same_set    (same_set),
        .held        (held),
        .held_slot   (held_slot),
        .held_tag    (held_tag),
        .held_ts     (held_ts),
        .newest      (newest),
        .quote_source(quote_source),
        .source_quote(source_quote),
        .pick_valid  (pick_valid),
        .write_back  (write_back),
        .write_way   (write_way),
        .write_set   (write_set),
        .write_word  (write_word),
        .write_quote (write_quote),
        .retire_any  (retire_any),
        .drop_any    (drop_any)
    );

    // lookup compares for the next decision
    logic [1:0]                   prior_way;
    logic                         prior_hit;
    logic                         prior_wins;
    logic [47:0]                  prior_ts;
    logic [1:0]                   window_way;
    logic [1:0]                   window_hit;
    logic [1:0]                   window_wins;
    logic [1:0][47:0]             window_ts;
    logic [1:0][WINDOW_DEPTH-1:0] window_slot;
    logic                         window1_before_window0;
    logic                         window1_before_prior;
    logic                         prior_before_window0;

    bank_lookup #(
        .DEPTH(WINDOW_DEPTH)
    ) u_lookup (
        .clk                   (clk_core),
        .reset_n               (local_reset_n),
        .scan_en               (scan_en),
        .lookup_valid          (lookup_valid),
        .lookup_tag            (lookup_tag),
        .lookup_ts             (lookup_ts),
        .decide_tag            (decide_tag),
        .decide_ts             (decide_ts),
        .same_set              (same_set),
        .arrive                (arrive),
        .arrive_way            (arrive_way),
        .held                  (held),
        .held_slot             (held_slot),
        .held_tag              (held_tag),
        .held_ts               (held_ts),
        .prior_way             (prior_way),
        .prior_hit             (prior_hit),
        .prior_wins            (prior_wins),
        .prior_ts              (prior_ts),
        .window_way            (window_way),
        .window_hit            (window_hit),
        .window_wins           (window_wins),
        .window_ts             (window_ts),
        .window_slot           (window_slot),
        .window1_before_window0(window1_before_window0),
        .window1_before_prior  (window1_before_prior),
        .prior_before_window0  (prior_before_window0)
    );

    // decision
    logic         lose;
    logic         decide_evict;
    logic         decide_result;
    logic         decide_found;
    logic [47:0]  decide_ref_ts;
    logic [127:0] decide_ref_quote;

    bank_decide #(
        .DEPTH(WINDOW_DEPTH)
    ) u_decide (
        .decide_valid          (decide_valid),
        .decide_op             (decide_op),
        .decide_read           (decide_read),
        .decide_tag            (decide_tag),
        .decide_ts             (decide_ts),
        .read_meta             (read_meta),
        .read_quote            (read_quote),
        .prior_way             (prior_way),
        .prior_hit             (prior_hit),
        .prior_wins            (prior_wins),
        .prior_ts              (prior_ts),
        .window_way            (window_way),
        .window_hit            (window_hit),
        .window_wins           (window_wins),
        .window_ts             (window_ts),
        .window_slot           (window_slot),
        .window1_before_window0(window1_before_window0),
        .window1_before_prior  (window1_before_prior),
        .prior_before_window0  (prior_before_window0),
        .newest                (newest),
        .quote_source          (quote_source),
        .source_quote          (source_quote),
        .arrive                (arrive),
        .arrive_way            (arrive_way),
        .lose                  (lose),
        .evict                 (decide_evict),
        .result_valid          (decide_result),
        .result_found          (decide_found),
        .result_ref_ts         (decide_ref_ts),
        .result_quote          (decide_ref_quote)
    );

    // window credits
    bank_credit #(
        .DEPTH(WINDOW_DEPTH)
    ) u_credit (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .clear_done   (clear_done),
        .retire       (retire_any),
        .drop         (drop_any),
        .lose         (lose),
        .credit_window(credit_window)
    );

    // result staging
    logic         stage_valid;
    logic         stage_evict;
    logic [5:0]   stage_slot;
    logic         stage_found;
    logic [47:0]  stage_ref_ts;
    logic [127:0] stage_quote;
    logic [47:0]  stage_evt_ts;
    logic         stage_clk;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            stage_valid <= 1'b0;
            stage_evict <= 1'b0;
        end else begin
            stage_valid <= decide_result;
            stage_evict <= decide_evict;
        end
    end

    clock_gate u_stage_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (decide_result),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_slot <= decide_slot;
        stage_found <= decide_found;
        stage_ref_ts <= decide_ref_ts;
        stage_quote <= decide_ref_quote;
        stage_evt_ts <= decide_ts;
    end

    // result port register
    logic result_clk;

    always_ff @(posedge clk_core) begin
        if (!local_reset_n) begin
            result_valid <= 1'b0;
            evict <= 1'b0;
        end else begin
            result_valid <= stage_valid;
            evict <= stage_evict;
        end
    end

    clock_gate u_result_gate (
        .clk      (clk_core),
        .reset_n  (local_reset_n),
        .enable   (stage_valid),
        .scan_en  (scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_slot <= stage_slot;
        result_found <= stage_found;
        result_ref_ts <= stage_ref_ts;
        result_quote <= stage_quote;
        result_evt_ts <= stage_evt_ts;
    end

endmodule
