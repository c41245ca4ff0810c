// Unit testbench of the table walker with its refill, four slice models and a DRAM model
`timescale 1ns / 1ps
module walker_unit_tb
    import kelvin_sce_tb_pkg::*;
#(
    parameter int RECORD_DEPTH = 0,
    parameter int FREE_DEPTH = 0
);

    localparam logic [3:0] CTL_INIT = 4'd0;
    localparam logic [3:0] CTL_COMMIT_SLICE = 4'd2;
    localparam logic [3:0] CTL_EPOCH = 4'd3;
    localparam int unsigned JOB_LIMIT = 40000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    walker_unit_report kelvin_sce_tb (.clk(clk));

    string test = "mixed";
    int unsigned seed = 1;
    longint unsigned cycle_limit = 400000;
    longint unsigned cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DRAM settings
    int unsigned latency_min = 1;
    int unsigned latency_max = 20;
    int unsigned write_extra = 0;
    int unsigned stall_percent = 20;
    logic dram_loaded = 1'b0;

    // Slice settings, changed on the falling edge only
    int unsigned host_percent [4];
    int unsigned write_percent [4];
    int unsigned refetch_percent [4];
    int unsigned lines [4];
    int unsigned cache_lines [4];
    int unsigned fifo_depth [4];
    logic [3:0] fifo_full = '0;
    logic [3:0] fifo_take = '0;
    logic [3:0] free_hold = '0;
    int unsigned block_span = 4096;

    // Walker ports
    logic              config_load;
    logic [3:0][27:0]  block_start;
    logic [3:0][27:0]  block_end;
    logic              epoch_parity;
    logic              running;
    logic              port_open;
    logic [3:0]        walk_req_valid;
    logic [3:0][1:0]   walk_req_op;
    logic [3:0][26:0]  walk_req_line;
    logic [3:0][7:0]   walk_req_index;
    logic [3:0][63:0]  walk_req_data;
    logic [3:0]        walk_req_ready;
    logic [3:0]        walk_rsp_valid;
    logic [63:0]       walk_rsp_data;
    logic [3:0]        free_valid;
    logic [3:0][27:0]  free_block;
    logic [3:0]        free_no_block;
    logic [3:0]        free_ready;
    logic [3:0]        refill_ready;
    logic [3:0]        refill_valid;
    logic [3:0][27:0]  refill_block;
    logic [3:0]        refill_taken;
    logic [3:0]        fill_request;
    logic [3:0]        fill_done;
    logic [27:0]       fill_block;
    logic              ctl_start;
    logic [3:0]        ctl_op;
    logic [1:0]        ctl_slice;
    logic              ctl_parity;
    logic [7:0]        ctl_index;
    logic [26:0]       ctl_line;
    logic [63:0]       ctl_data;
    logic              ctl_done;
    logic [63:0]       ctl_rdata;
    logic [3:0]        drain_pending;
    logic [3:0]        drain_log;
    logic [3:0][7:0]   drain_index;
    logic [3:0]        fetched;
    logic              pool_empty;
    logic              axi_error;
    logic              header_bad;

    logic [2:0]  dram_awid;
    logic [39:0] dram_awaddr;
    logic [7:0]  dram_awlen;
    logic [2:0]  dram_awsize;
    logic [1:0]  dram_awburst;
    logic        dram_awvalid;
    logic        dram_awready;
    logic [63:0] dram_wdata;
    logic [7:0]  dram_wstrb;
    logic        dram_wlast;
    logic        dram_wvalid;
    logic        dram_wready;
    logic [2:0]  dram_bid;
    logic [1:0]  dram_bresp;
    logic        dram_bvalid;
    logic        dram_bready;
    logic [2:0]  dram_arid;
    logic [39:0] dram_araddr;
    logic [7:0]  dram_arlen;
    logic [2:0]  dram_arsize;
    logic [1:0]  dram_arburst;
    logic        dram_arvalid;
    logic        dram_arready;
    logic [2:0]  dram_rid;
    logic [63:0] dram_rdata;
    logic [1:0]  dram_rresp;
    logic        dram_rlast;
    logic        dram_rvalid;
    logic        dram_rready;

    for (genvar c = 0; c < 4; c++) begin : g_range
        assign block_start[c] = 28'h010_0000 * (c + 1);
        assign block_end[c] = 28'h010_0000 * (c + 1) + 28'(block_span);
    end

    // The buffer depths stay at the walker's own defaults unless the build
    // sets them.
    logic scan_en = 1'b0;

    if (RECORD_DEPTH == 0) begin : g_walker
        kelvin_spine_walker u_walker (
            .*,
            .port_rst_n (rst_n),
            .remap_base (REMAP_BASE),
            .meta_base  (META_BASE),
            .stack_base (STACK_BASE)
        );
    end else begin : g_walker
        kelvin_spine_walker #(
            .RECORD_DEPTH (RECORD_DEPTH),
            .FREE_DEPTH   (FREE_DEPTH)
        ) u_walker (
            .*,
            .port_rst_n (rst_n),
            .remap_base (REMAP_BASE),
            .meta_base  (META_BASE),
            .stack_base (STACK_BASE)
        );
    end

    kelvin_spine_refill u_refill (
        .clk          (clk),
        .rst_n        (rst_n),
        .running      (running),
        .fill_request (fill_request),
        .fill_done    (fill_done),
        .fill_block   (fill_block),
        .refill_valid (refill_valid),
        .refill_ready (refill_ready),
        .refill_block (refill_block),
        .refill_taken (refill_taken)
    );

    kelvin_sce_tb_dram u_dram (
        .clk           (clk),
        .rst_n         (rst_n),
        .awid          (dram_awid),
        .awaddr        (dram_awaddr),
        .awlen         (dram_awlen),
        .awvalid       (dram_awvalid),
        .awready       (dram_awready),
        .wdata         (dram_wdata),
        .wstrb         (dram_wstrb),
        .wlast         (dram_wlast),
        .wvalid        (dram_wvalid),
        .wready        (dram_wready),
        .bid           (dram_bid),
        .bresp         (dram_bresp),
        .bvalid        (dram_bvalid),
        .bready        (dram_bready),
        .arid          (dram_arid),
        .araddr        (dram_araddr),
        .arlen         (dram_arlen),
        .arvalid       (dram_arvalid),
        .arready       (dram_arready),
        .rid           (dram_rid),
        .rdata         (dram_rdata),
        .rresp         (dram_rresp),
        .rlast         (dram_rlast),
        .rvalid        (dram_rvalid),
        .rready        (dram_rready),
        .seed          (seed * 7 + 3),
        .latency_min   (latency_min),
        .latency_max   (latency_max),
        .write_extra   (write_extra),
        .stall_percent (stall_percent),
        .loaded        (dram_loaded),
        .inject_error  (1'b0),
        .erase         (1'b0),
        .random_fill   (1'b0),
        .remap_base    (REMAP_BASE)
    );

    kelvin_sce_tb_dram_rules u_dram_rules (
        .clk     (clk),
        .rst_n   (rst_n),
        .erase   (1'b0),
        .awid    (dram_awid),
        .awaddr  (dram_awaddr),
        .awlen   (dram_awlen),
        .awsize  (dram_awsize),
        .awburst (dram_awburst),
        .awvalid (dram_awvalid),
        .awready (dram_awready),
        .wdata   (dram_wdata),
        .wstrb   (dram_wstrb),
        .wlast   (dram_wlast),
        .wvalid  (dram_wvalid),
        .wready  (dram_wready),
        .bid     (dram_bid),
        .bvalid  (dram_bvalid),
        .bready  (dram_bready),
        .arid    (dram_arid),
        .araddr  (dram_araddr),
        .arlen   (dram_arlen),
        .arsize  (dram_arsize),
        .arburst (dram_arburst),
        .arvalid (dram_arvalid),
        .arready (dram_arready),
        .rid     (dram_rid),
        .rdata   (dram_rdata),
        .rlast   (dram_rlast),
        .rvalid  (dram_rvalid),
        .rready  (dram_rready)
    );

    // Slices
    logic flush_pulse = 1'b0;
    logic drain_pulse = 1'b0;
    logic [3:0] flush_done;
    logic [3:0] slice_idle;
    logic [3:0] draining;
    logic [3:0] undrained;
    logic [3:0][8:0] log_count;
    logic [3:0] free_waiting;
    logic [3:0] walk_pending;
    logic [3:0][1:0] walk_pending_op;
    logic [3:0] free_pending;
    int unsigned fifo_level [4];

    for (genvar c = 0; c < 4; c++) begin : g_slice
        walker_unit_slice #(.SLICE(c)) u_slice (
            .clk             (clk),
            .rst_n           (rst_n),
            .seed            (seed),
            .host_percent    (host_percent[c]),
            .write_percent   (write_percent[c]),
            .refetch_percent (refetch_percent[c]),
            .lines           (lines[c]),
            .cache_lines     (cache_lines[c]),
            .fifo_depth      (fifo_depth[c]),
            .fifo_full       (fifo_full[c]),
            .fifo_take       (fifo_take[c]),
            .free_hold       (free_hold[c]),
            .epoch_parity    (epoch_parity),
            .port_open       (port_open),
            .flush           (flush_pulse),
            .drain           (drain_pulse),
            .flush_done      (flush_done[c]),
            .idle            (slice_idle[c]),
            .draining        (draining[c]),
            .undrained       (undrained[c]),
            .log_count       (log_count[c]),
            .free_waiting    (free_waiting[c]),
            .walk_pending    (walk_pending[c]),
            .walk_pending_op (walk_pending_op[c]),
            .free_pending    (free_pending[c]),
            .fifo_level      (fifo_level[c]),
            .walk_req_valid  (walk_req_valid[c]),
            .walk_req_op     (walk_req_op[c]),
            .walk_req_line   (walk_req_line[c]),
            .walk_req_index  (walk_req_index[c]),
            .walk_req_data   (walk_req_data[c]),
            .walk_req_ready  (walk_req_ready[c]),
            .walk_rsp_valid  (walk_rsp_valid[c]),
            .walk_rsp_data   (walk_rsp_data),
            .free_valid      (free_valid[c]),
            .free_block      (free_block[c]),
            .free_no_block   (free_no_block[c]),
            .free_ready      (free_ready[c]),
            .refill_valid    (refill_valid[c]),
            .refill_block    (refill_block[c]),
            .refill_ready    (refill_ready[c])
        );
    end

    walker_unit_checks u_checks (
        .clk             (clk),
        .rst_n           (rst_n),
        .block_start     (block_start),
        .block_end       (block_end),
        .awid            (dram_awid),
        .awaddr          (dram_awaddr),
        .awlen           (dram_awlen),
        .awvalid         (dram_awvalid),
        .awready         (dram_awready),
        .wdata           (dram_wdata),
        .wlast           (dram_wlast),
        .wvalid          (dram_wvalid),
        .wready          (dram_wready),
        .bid             (dram_bid),
        .bvalid          (dram_bvalid),
        .bready          (dram_bready),
        .arid            (dram_arid),
        .araddr          (dram_araddr),
        .arlen           (dram_arlen),
        .arvalid         (dram_arvalid),
        .arready         (dram_arready),
        .rid             (dram_rid),
        .rdata           (dram_rdata),
        .rlast           (dram_rlast),
        .rvalid          (dram_rvalid),
        .rready          (dram_rready),
        .fill_request    (fill_request),
        .fill_done       (fill_done),
        .fill_block      (fill_block),
        .refill_valid    (refill_valid),
        .refill_ready    (refill_ready),
        .refill_block    (refill_block),
        .free_valid      (free_valid),
        .free_ready      (free_ready),
        .free_block      (free_block),
        .free_no_block   (free_no_block),
        .free_pending    (free_pending),
        .walk_pending    (walk_pending),
        .walk_pending_op (walk_pending_op),
        .walk_req_ready  (walk_req_ready),
        .walk_req_line   (walk_req_line),
        .walk_req_index  (walk_req_index),
        .walk_req_data   (walk_req_data),
        .epoch_parity    (epoch_parity)
    );

    // Entry writes and fetches on the DRAM port, for the d1_slots case
    logic [39:0] write_address_of [8][$];
    int unsigned entry_issued = 0;
    int unsigned entry_open = 0;
    bit round_active = 0;
    int round_number = 0;
    int unsigned round_ahead = 0;
    int round_slice = 0;
    logic [39:0] round_write;
    logic [39:0] round_fetch [4];
    bit round_issued = 0;
    bit round_answered = 0;
    bit round_taken = 0;
    bit round_own_first = 0;
    longint unsigned round_issue_cycle = 0;
    int unsigned cover_slot_rounds = 0;
    int unsigned cover_other_fetches = 0;
    int unsigned cover_other_early = 0;

    function automatic logic [39:0] entry_address(input int c, input logic [26:0] line);
        return {REMAP_BASE, 2'(c), line, 3'b0};
    endfunction

    always @(posedge clk) begin
        logic [39:0] address;
        if (rst_n) begin
            // the fetch is taken by the compare while its line's write is in flight
            if (round_active && round_issued && !round_taken && walk_pending[round_slice]
                && walk_req_ready[round_slice] && walk_pending_op[round_slice] == 2'd0) begin
                round_taken = 1;
                if (round_answered && round_own_first)
                    kelvin_sce_tb.error($sformatf("d1_slots round %0d: the entry write of slice %0d was answered before its line's fetch was taken, so the round tests nothing",
                                                  round_number, round_slice));
                else if (round_own_first && round_ahead == round_number)
                    cover_slot_rounds++;
            end

            // a response in the cycle of the read's handshake counts as outstanding
            if (dram_arvalid && dram_arready && round_active) begin
                if (dram_araddr == round_fetch[round_slice] && !round_answered)
                    kelvin_sce_tb.error($sformatf("d1_slots round %0d (%0d entry writes ahead): D1, fetch of slice %0d line %07h issued before the response of its entry write issued in cycle %0d",
                                                  round_number, round_ahead, round_slice, dram_araddr[29:3], round_issue_cycle));
                for (int c = 0; c < 4; c++)
                    if (c != round_slice && dram_araddr == round_fetch[c] && !round_answered)
                        cover_other_early++;
            end

            if (dram_awvalid && dram_awready) begin
                write_address_of[dram_awid].push_back(dram_awaddr);
                if (dram_awaddr[39:32] == REMAP_BASE) begin
                    if (round_active && dram_awaddr == round_write && !round_issued) begin
                        round_issued = 1;
                        round_issue_cycle = cycle;
                        round_ahead = entry_open;
                        if (entry_open != round_number)
                            kelvin_sce_tb.error($sformatf("d1_slots round %0d: %0d entry writes outstanding ahead of the round's write, expected %0d",
                                                          round_number, entry_open, round_number));
                    end
                    entry_issued++;
                    entry_open++;
                end
            end

            if (dram_bvalid && dram_bready && write_address_of[dram_bid].size() > 0) begin
                address = write_address_of[dram_bid].pop_front();
                if (address[39:32] == REMAP_BASE) begin
                    entry_open--;
                    if (round_active && address == round_write)
                        round_answered = 1;
                end
            end
        end
    end

    // Sequencer: start and commit jobs as kelvin_spine_sequencer drives them,
    // with the four slice words issued right after the flush starts
    typedef enum {
        SQ_STOPPED,
        SQ_INIT,
        SQ_RUN,
        SQ_DRAIN_WAIT,
        SQ_CLOSE,
        SQ_QUIESCE,
        SQ_FLUSH,
        SQ_EPOCH
    } sequencer_t;

    sequencer_t sequencer = SQ_STOPPED;
    bit start_request = 0;
    bit commit_request = 0;
    int unsigned commits = 0;
    logic [31:0] epoch = '0;
    bit job_busy = 0;
    longint unsigned job_cycle = 0;
    int settle = 0;
    int slice_job = 0;
    longint unsigned flip_cycle = 0;
    longint unsigned flush_cycle = 0;
    longint unsigned state_cycle = 0;

    initial begin
        config_load = 1'b0;
        running = 1'b0;
        port_open = 1'b0;
        epoch_parity = 1'b0;
        ctl_start = 1'b0;
        ctl_op = '0;
        ctl_slice = '0;
        ctl_parity = 1'b0;
        ctl_index = '0;
        ctl_line = '0;
        ctl_data = '0;
    end

    task automatic issue(input logic [3:0] op, input int slice, input logic [63:0] data);
        ctl_start <= 1'b1;
        ctl_op <= op;
        ctl_slice <= 2'(slice);
        ctl_parity <= epoch[0];
        ctl_data <= data;
        job_busy = 1;
        job_cycle = cycle;
    endtask

    always @(posedge clk) begin
        bit finished;
        sequencer_t earlier;
        ctl_start <= 1'b0;
        config_load <= 1'b0;
        flush_pulse <= 1'b0;
        drain_pulse <= 1'b0;
        finished = 0;
        earlier = sequencer;
        if (rst_n) begin
            if (ctl_done) begin
                if (!job_busy)
                    kelvin_sce_tb.error("sequencer: ctl_done without a control job");
                job_busy = 0;
                finished = 1;
            end
            if (job_busy && cycle - job_cycle > JOB_LIMIT)
                kelvin_sce_tb.error($sformatf("sequencer: control job %0d not done after %0d cycles", ctl_op, JOB_LIMIT));
            if (settle > 0)
                settle--;

            case (sequencer)
                SQ_STOPPED: begin
                    if (start_request) begin
                        config_load <= 1'b1;
                        issue(CTL_INIT, 0, 64'h0);
                        sequencer = SQ_INIT;
                    end
                end
                SQ_INIT: begin
                    if (finished) begin
                        running <= 1'b1;
                        port_open <= 1'b1;
                        sequencer = SQ_RUN;
                    end
                end
                SQ_RUN: begin
                    if (commit_request)
                        sequencer = SQ_DRAIN_WAIT;
                end
                SQ_DRAIN_WAIT: begin
                    if (drain_pending == '0 && draining == '0) begin
                        port_open <= 1'b0;
                        settle = 4;
                        sequencer = SQ_CLOSE;
                    end
                end
                SQ_CLOSE: begin
                    if (settle == 0 && slice_idle == 4'hF) begin
                        flush_pulse <= 1'b1;
                        flush_cycle = cycle;
                        slice_job = 0;
                        issue(CTL_COMMIT_SLICE, 0, {55'd0, log_count[0]});
                        settle = 4;
                        sequencer = SQ_FLUSH;
                    end
                end
                SQ_FLUSH: begin
                    if (finished && slice_job < 3) begin
                        slice_job++;
                        issue(CTL_COMMIT_SLICE, slice_job, {55'd0, log_count[slice_job]});
                    end else if (finished) begin
                        slice_job++;
                    end
                    if (slice_job == 4 && !job_busy && settle == 0 && flush_done == 4'hF) begin
                        issue(CTL_EPOCH, 0, {32'd0, epoch + 32'd1});
                        sequencer = SQ_EPOCH;
                    end
                end
                SQ_EPOCH: begin
                    if (finished) begin
                        epoch = epoch + 1;
                        epoch_parity <= epoch[0];
                        port_open <= 1'b1;
                        drain_pulse <= 1'b1;
                        commits++;
                        commit_request = 0;
                        flip_cycle = cycle;
                        sequencer = SQ_RUN;
                    end
                end
                default: begin
                end
            endcase
            if (sequencer != earlier)
                state_cycle = cycle;
            if (sequencer != SQ_RUN && sequencer != SQ_STOPPED && cycle - state_cycle > JOB_LIMIT) begin
                kelvin_sce_tb.error($sformatf("sequencer: stuck in state %s for %0d cycles (drain_pending %b, draining %b, idle %b, flush_done %b)",
                                              sequencer.name(), JOB_LIMIT, drain_pending, draining, slice_idle, flush_done));
                state_cycle = cycle;
            end

            // status
            if (axi_error)
                kelvin_sce_tb.error("walker: axi_error set with no error response");
            if (header_bad)
                kelvin_sce_tb.error("walker: header_bad set without a recover start");
            // the last record may count as drained once it is offered
            for (int c = 0; c < 4; c++)
                if (undrained[c] && !drain_pending[c] && sequencer == SQ_RUN && cycle > flip_cycle + 8)
                    kelvin_sce_tb.error($sformatf("D6 (design review R3-4): drain_pending[%0d] low while slice %0d has records that it has not offered", c, c));
        end
    end

    // Scenario helpers, all on the falling edge

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic commit();
        int unsigned earlier;
        earlier = commits;
        commit_request = 1;
        while (commits == earlier)
            @(negedge clk);
        // the slices show draining two edges after the flip
        wait_cycles(4);
    endtask

    task automatic wait_drained();
        while (draining != '0 || drain_pending != '0)
            @(negedge clk);
    endtask

    task automatic slice_settings(input int c, input int unsigned host, input int unsigned write,
                                  input int unsigned pool, input int unsigned cached, input int unsigned depth);
        host_percent[c] = host;
        write_percent[c] = write;
        refetch_percent[c] = 0;
        lines[c] = pool;
        cache_lines[c] = cached;
        fifo_depth[c] = depth;
    endtask

    task automatic all_host(input int unsigned host);
        for (int c = 0; c < 4; c++)
            host_percent[c] = host;
    endtask

    // no pop or push of channel c in flight, as the checks see the port
    function automatic bit stack_quiet(input int c);
        if (u_checks.push_open[c].size() != 0)
            return 0;
        foreach (u_checks.win_list[c][j])
            if (u_checks.win_end[u_checks.win_list[c][j]] == 64'hFFFF_FFFF_FFFF_FFFF)
                return 0;
        return 1;
    endfunction

    // Scenarios

    task automatic scenario_mixed();
        int unsigned phase_cycles;
        for (int c = 0; c < 4; c++) begin
            slice_settings(c, 30, 50, 40, 8, 6);
            refetch_percent[c] = 25;
        end
        for (int epoch_count = 0; epoch_count < 6; epoch_count++) begin
            phase_cycles = 1500;
            for (int t = 0; t < int'(phase_cycles); t += 50) begin
                for (int c = 0; c < 4; c++)
                    fifo_full[c] = ($urandom % 100) < 30;
                wait_cycles(50);
            end
            fifo_full = '0;
            commit();
        end
        wait_drained();
        all_host(0);
        wait_cycles(200);
    endtask

    // until every slice in the mask holds count records in its open log
    task automatic wait_records(input logic [3:0] mask, input int unsigned count, input int unsigned limit);
        int unsigned waited;
        bit short;
        waited = 0;
        short = 1;
        while (short && waited < limit) begin
            short = 0;
            for (int c = 0; c < 4; c++)
                if (mask[c] && log_count[c] < 9'(count))
                    short = 1;
            @(negedge clk);
            waited++;
        end
    endtask

    // An epoch of first writes to lines written in the epoch before, so
    // that the drain after its commit frees a block for every record
    task automatic epoch_of_writes(input logic [3:0] mask, input int unsigned count, input int unsigned host);
        for (int c = 0; c < 4; c++)
            host_percent[c] = mask[c] ? host : 0;
        wait_records(mask, count, 40000);
        all_host(0);
        commit();
    endtask

    // R4-1: slow pops of channels 0 and 1 while their drains push freed blocks
    task automatic scenario_r4_1();
        for (int c = 0; c < 2; c++)
            slice_settings(c, 0, 100, 80, 80, 8);
        latency_min = 1;
        latency_max = 8;
        epoch_of_writes(4'b0011, 70, 60);
        wait_drained();
        for (int round = 0; round < 2; round++) begin
            latency_min = 1;
            latency_max = 8;
            epoch_of_writes(4'b0011, 70, 60);
            latency_min = 30;
            latency_max = 60;
            fifo_full = 4'b0011;
            r4_1_drain();
            fifo_full = '0;
            wait_drained();
        end
        wait_cycles(500);
    endtask

    // Each slice's records are held until its freed blocks are all under
    // the top, then the refill register is emptied, and the records are let
    // go once the pop is issued, so that they arrive while it is in flight.
    task automatic r4_1_drain();
        int stage [2];
        int waited [2];
        int unsigned pops [2];
        for (int c = 0; c < 2; c++) begin
            stage[c] = 0;
            waited[c] = 0;
        end
        while (draining[1:0] != '0) begin
            for (int c = 0; c < 2; c++) begin
                waited[c]++;
                case (stage[c])
                    0: begin
                        free_hold[c] = 1'b1;
                        if (u_checks.freed_count[c] == 0 && u_checks.pushed_count[c] == 0 && refill_valid[c]
                            && stack_quiet(c) && u_checks.durable_top[c] > 0) begin
                            fifo_take[c] = 1'b1;
                            pops[c] = u_checks.cover_pops;
                            stage[c] = 1;
                            waited[c] = 0;
                        end else if (waited[c] > 400 || u_checks.durable_top[c] == 0) begin
                            // nothing to pop yet: let records through to fill the stack
                            free_hold[c] = 1'b0;
                            stage[c] = 2;
                            waited[c] = 0;
                        end
                    end
                    1: begin
                        if (u_checks.cover_pops != pops[c] || waited[c] > 200) begin
                            free_hold[c] = 1'b0;
                            stage[c] = 2;
                            waited[c] = 0;
                        end
                    end
                    default: begin
                        if (waited[c] > 60 + $urandom % 60) begin
                            stage[c] = 0;
                            waited[c] = 0;
                        end
                    end
                endcase
            end
            @(negedge clk);
            fifo_take = '0;
        end
        free_hold = '0;
    endtask

    // R4-13: the refill register empties into a full FIFO at every offset
    // from 4 cycles before to 44 cycles after a freed block of the same
    // channel is offered, which spans the free buffer's wait before it
    // offers the block for a push.
    task automatic scenario_r4_13();
        int delta;
        int trials;
        int waited;
        int unsigned pushes;
        slice_settings(0, 0, 100, 240, 240, 8);
        epoch_of_writes(4'b0001, 200, 70);
        wait_drained();
        epoch_of_writes(4'b0001, 200, 70);
        fifo_full = 4'b0001;
        // build up the stack with the first records
        while (u_checks.durable_top[0] < 12 && draining[0])
            @(negedge clk);
        free_hold[0] = 1'b1;
        trials = 0;
        while (draining[0]) begin
            // A recycled block leaves the stack one short, so let a few
            // records through to push before it runs empty.
            if (u_checks.durable_top[0] < 4) begin
                pushes = u_checks.cover_pushes;
                waited = 0;
                free_hold[0] = 1'b0;
                while (draining[0] && u_checks.cover_pushes < pushes + 6 && waited < 600) begin
                    @(negedge clk);
                    waited++;
                end
                free_hold[0] = 1'b1;
            end

            // Wait for the stack to settle, but not for pushes to be raised
            // over, since the walker may hold that word for more progress.
            waited = 0;
            while (draining[0] && !(free_waiting[0] && refill_valid[0]
                                    && ((stack_quiet(0) && u_checks.durable_top[0] > 0 && u_checks.freed_count[0] == 0)
                                        || waited > 300))) begin
                @(negedge clk);
                waited++;
                if (waited == 300)
                    $display("NOTE r4_13 trial %0d at cycle %0d: stack %0s, top %0d, freed %0d, pushed %0d, refill register %b",
                             trials, cycle, stack_quiet(0) ? "quiet" : "busy", u_checks.durable_top[0],
                             u_checks.freed_count[0], u_checks.pushed_count[0], refill_valid[0]);
            end
            if (draining[0]) begin
                delta = -4 + trials % 49;
                if (delta < 0) begin
                    fifo_take[0] = 1'b1;
                    if (delta == -1)
                        free_hold[0] = 1'b0;
                    @(negedge clk);
                    fifo_take[0] = 1'b0;
                    if (delta < -1)
                        wait_cycles(-delta - 2);
                end
                free_hold[0] = 1'b0;
                while (!free_valid[0])
                    @(negedge clk);
                free_hold[0] = 1'b1;
                if (delta >= 0) begin
                    wait_cycles(delta);
                    fifo_take[0] = 1'b1;
                    @(negedge clk);
                    fifo_take[0] = 1'b0;
                end
                trials++;
                wait_cycles(20);
            end
        end
        $display("NOTE r4_13 trials %0d", trials);
        free_hold = '0;
        fifo_full = '0;
        wait_drained();
        wait_cycles(500);
    endtask

    // R4-2: a slow DRAM with every kind of write offered by all four
    // slices. The FIFOs are filled on a fast DRAM first, so that first
    // writes go on at the channel's rate.
    task automatic scenario_r4_2();
        // slices 0 and 1 hit and append, 2 and 3 miss and write back
        for (int c = 0; c < 4; c++)
            slice_settings(c, 100, 100, 48, c < 2 ? 48 : 16, 120);
        epoch_of_writes(4'hF, 44, 100);
        wait_drained();
        wait_cycles(3000);
        latency_min = 80;
        latency_max = 120;
        all_host(100);
        wait_records(4'hF, 60, 20000);
        all_host(0);
        commit();
        for (int round = 0; round < 2; round++) begin
            fifo_full = 4'b0011;
            all_host(100);
            while (draining[1:0] != '0)
                @(negedge clk);
            fifo_full = '0;
            wait_records(4'hF, 60, 20000);
            all_host(0);
            commit();
        end
        wait_drained();
        wait_cycles(500);
    endtask

    // R4-11: the drains of slices 0 and 3 end with the FIFO taking every
    // block, so that the last records' blocks wait for recycling, and the
    // FIFO is full from 0 to 2 cycles after the response of the word that
    // moves progress to the log's count. One waiting block then goes to the
    // refill register and the others are pushed after the drain has
    // finished, while the port closes and the flush runs. In every fourth
    // round the FIFO fills before that response instead, so that a push
    // sets a mark late in the drain. The next round's drain shows whether a
    // mark of the finished drain moves its progress (D6 of the DRAM rules).
    localparam int R4_11_ROUNDS = 24;
    localparam int R4_11_RECORDS = 32;
    // With no AW stall a granted write reaches the port within two cycles,
    // so a push whose address comes more than three cycles after the
    // response was granted after the walker could see the drain finished.
    localparam int R4_11_MARGIN = 3;

    int unsigned r4_11_window_pushes = 0;
    int unsigned r4_11_pushes_after_flush = 0;
    int unsigned r4_11_pushes_after_commit_word = 0;
    int unsigned r4_11_pushes_before_finish = 0;
    int unsigned r4_11_next_drain_words = 0;
    longint unsigned r4_11_first_window_push = 0;
    int r4_11_word_from [4];
    longint unsigned r4_11_drop [4];

    function automatic int unsigned closed_records(input int c);
        case (c)
            0: return g_slice[0].u_slice.closed_count;
            1: return g_slice[1].u_slice.closed_count;
            2: return g_slice[2].u_slice.closed_count;
            default: return g_slice[3].u_slice.closed_count;
        endcase
    endfunction

    function automatic int unsigned drained_records(input int c);
        case (c)
            0: return g_slice[0].u_slice.drain_position;
            1: return g_slice[1].u_slice.drain_position;
            2: return g_slice[2].u_slice.drain_position;
            default: return g_slice[3].u_slice.drain_position;
        endcase
    endfunction

    // first header word of slice c from position from on that holds log parity and progress count
    function automatic int final_word(input int c, input int from, input logic parity, input int unsigned count);
        for (int j = from; j < u_checks.word_value[c].size(); j++)
            if (u_checks.word_value[c][j][27] == parity && int'(u_checks.word_value[c][j][26:18]) == int'(count))
                return j;
        return -1;
    endfunction

    task automatic r4_11_end(input int c, input int offset);
        logic parity;
        int unsigned count;
        int found;
        int waited;
        parity = !epoch[0];
        count = closed_records(c);

        // The drain's last three records wait for the host's writes, and the
        // FIFO then takes every block, so that theirs wait for recycling.
        waited = 0;
        while (draining[c] && drained_records(c) + 3 < count && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        free_hold[c] = 1'b1;
        waited = 0;
        while (log_count[c] < 9'(R4_11_RECORDS) && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        fifo_full[c] = 1'b0;
        fifo_take[c] = 1'b1;
        free_hold[c] = 1'b0;

        found = -1;
        waited = 0;
        while (found < 0 && waited < 20000) begin
            found = final_word(c, r4_11_word_from[c], parity, count);
            if (found < 0) begin
                @(negedge clk);
                waited++;
            end
        end
        if (found < 0)
            kelvin_sce_tb.error($sformatf("r4_11: no header word of slice %0d moves progress to %0d on log %0d", c, count, parity));
        // a negative offset counts from the word's issue, any other from its response
        if (offset < 0) begin
            while (cycle < u_checks.word_aw[c][found] + longint'(-offset))
                @(negedge clk);
        end else begin
            waited = 0;
            while (u_checks.word_b[c][found] == 64'hFFFF_FFFF_FFFF_FFFF && waited < 20000) begin
                @(negedge clk);
                waited++;
            end
            wait_cycles(offset);
        end
        fifo_take[c] = 1'b0;
        fifo_full[c] = 1'b1;
        r4_11_drop[c] = cycle;
    endtask

    // Pushes of channel c in the round whose flip has just happened
    function automatic void r4_11_judge(input int round, input int c, input int offset, input logic parity,
                                        input int unsigned count, input longint unsigned flush, input longint unsigned flip);
        int found;
        int commit_word;
        longint unsigned finished;
        int unsigned early;
        int unsigned window;
        int unsigned flushing;
        int unsigned late;
        int unsigned words;
        longint unsigned first;
        found = final_word(c, r4_11_word_from[c], parity, count);
        if (found < 0 || u_checks.word_b[c][found] == 64'hFFFF_FFFF_FFFF_FFFF) begin
            kelvin_sce_tb.error($sformatf("r4_11 round %0d: slice %0d flipped with no answered word moving progress to %0d", round, c, count));
            return;
        end
        finished = u_checks.word_b[c][found];
        commit_word = -1;
        for (int j = found + 1; j < u_checks.word_value[c].size() && commit_word < 0; j++)
            if (u_checks.word_value[c][j][27] != parity)
                commit_word = j;
        if (commit_word < 0) begin
            kelvin_sce_tb.error($sformatf("r4_11 round %0d: slice %0d flipped with no commit header word", round, c));
            return;
        end

        // header words of this drain before it finished, which follow the last round's flush
        words = 0;
        for (int j = r4_11_word_from[c]; j < found; j++)
            if (u_checks.word_value[c][j][27] == parity && u_checks.word_value[c][j][26:18] != 0)
                words++;
        if (round > 0)
            r4_11_next_drain_words += words;

        early = 0;
        window = 0;
        flushing = 0;
        late = 0;
        first = 0;
        foreach (u_checks.push_log_aw[c][k]) begin
            longint unsigned issued;
            issued = u_checks.push_log_aw[c][k];
            if (issued >= r4_11_drop[c] && issued <= finished)
                early++;
            if (issued > finished + R4_11_MARGIN && issued < flip) begin
                window++;
                if (first == 0)
                    first = issued;
                if (issued > flush)
                    flushing++;
                if (issued > u_checks.word_aw[c][commit_word])
                    late++;
            end
        end
        r4_11_pushes_before_finish += early;
        r4_11_window_pushes += window;
        r4_11_pushes_after_flush += flushing;
        r4_11_pushes_after_commit_word += late;
        if (first != 0 && r4_11_first_window_push == 0)
            r4_11_first_window_push = first;
        $display("NOTE r4_11 round %0d slice %0d offset %0d: progress %0d word issued %0d answered %0d, FIFO full from %0d, flush %0d, commit word %0d, flip %0d; pushes %0d before the finish, %0d after it (first %0d, %0d after the flush started, %0d after the commit word); %0d header words earlier in the drain",
                 round, c, offset, count, u_checks.word_aw[c][found], finished, r4_11_drop[c], flush,
                 u_checks.word_aw[c][commit_word], flip, early, window, first, flushing, late, words);
        r4_11_word_from[c] = commit_word + 1;
    endfunction

    task automatic scenario_r4_11();
        int offset [4];
        logic parity;
        int unsigned count [4];
        logic [3:0] ended;
        for (int c = 0; c < 4; c += 3)
            slice_settings(c, 0, 100, 40, 40, 8);
        // two epochs give every line a block, so that each record frees one
        epoch_of_writes(4'b1001, R4_11_RECORDS, 60);
        wait_drained();
        epoch_of_writes(4'b1001, R4_11_RECORDS, 60);
        for (int c = 0; c < 4; c++)
            r4_11_word_from[c] = u_checks.word_value[c].size();
        for (int round = 0; round < R4_11_ROUNDS; round++) begin
            parity = !epoch[0];
            for (int c = 0; c < 4; c += 3) begin
                count[c] = closed_records(c);
                offset[c] = (round + c) % 4 == 3 ? -(24 + round / 2) : (round + c) % 4;
                host_percent[c] = 60;
            end
            ended = '0;
            fork
                begin
                    r4_11_end(0, offset[0]);
                    ended[0] = 1'b1;
                end
                begin
                    r4_11_end(3, offset[3]);
                    ended[3] = 1'b1;
                end
            join_none
            wait_records(4'b1001, R4_11_RECORDS, 20000);
            all_host(0);
            commit();
            while (ended != 4'b1001)
                @(negedge clk);
            for (int c = 0; c < 4; c += 3)
                r4_11_judge(round, c, offset[c], parity, count[c], flush_cycle, flip_cycle);
            fifo_full = '0;
            fifo_take = '0;
            free_hold = '0;
        end
        // the drain after the last flush
        parity = !epoch[0];
        wait_drained();
        for (int c = 0; c < 4; c += 3)
            for (int j = r4_11_word_from[c]; j < u_checks.word_value[c].size(); j++)
                if (u_checks.word_value[c][j][27] == parity && u_checks.word_value[c][j][26:18] != 0)
                    r4_11_next_drain_words++;
        wait_cycles(200);
    endtask

    // D1 at every slot of the entry-write table. Round r holds r entry
    // writes in flight, then has one slice write a line's entry and fetch
    // it, and the other three fetch lines with the same line[11:0] while
    // the write is in flight. The table fills in grant order, so each round
    // issues 16 entry writes in all, and its write is the (r + 1)th both in
    // flight and since the start, whichever way the slots are handed out.
    task automatic send(input int c, input logic [1:0] op, input logic [26:0] line, input logic [63:0] data);
        case (c)
            0: g_slice[0].u_slice.send(op, line, data);
            1: g_slice[1].u_slice.send(op, line, data);
            2: g_slice[2].u_slice.send(op, line, data);
            default: g_slice[3].u_slice.send(op, line, data);
        endcase
    endtask

    function automatic int unsigned answers(input int c);
        case (c)
            0: return g_slice[0].u_slice.directed_answers;
            1: return g_slice[1].u_slice.directed_answers;
            2: return g_slice[2].u_slice.directed_answers;
            default: return g_slice[3].u_slice.directed_answers;
        endcase
    endfunction

    // entries that name no block, so that no ordering rule but D1 applies
    function automatic logic [63:0] plain_entry(input int round, input int group, input int number, input int c);
        return {36'h0, 4'hA, 8'(round), 8'(group), 4'(number), 4'(c)};
    endfunction

    function automatic logic [26:0] round_line(input int round, input int group, input logic [11:0] key);
        return 27'(group) * 27'h1_0000 + 27'(round) * 27'h1000 + 27'(key);
    endfunction

    localparam logic [11:0] ROUND_KEY = 12'h5A5;

    task automatic wait_until_quiet();
        int waited;
        waited = 0;
        while ((entry_open != 0 || u_checks.writes_open() != 0 || fill_request != '0) && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= 5000)
            kelvin_sce_tb.error($sformatf("d1_slots: DRAM port not quiet after 5000 cycles (%0d entry writes open)", entry_open));
    endtask

    // until the fetches of the slices in the mask are answered
    task automatic wait_answers(input logic [3:0] mask, input int unsigned answered_before [4], input int round);
        int waited;
        bit open;
        waited = 0;
        open = 1;
        while (open && waited < 3000) begin
            open = 0;
            for (int o = 0; o < 4; o++)
                if (mask[o] && answers(o) == answered_before[o])
                    open = 1;
            if (open) begin
                @(negedge clk);
                waited++;
            end
        end
        for (int o = 0; o < 4; o++)
            if (mask[o] && answers(o) == answered_before[o])
                kelvin_sce_tb.error($sformatf("d1_slots round %0d: fetch of slice %0d line %07h not answered after 3000 cycles, with %0d entry writes open",
                                              round, o, round_fetch[o][29:3], entry_open));
            else if (mask[o] && o != round_slice)
                cover_other_fetches++;
    endtask

    // The slices share one fetch compare, and a fetch that waits there
    // holds back the others. With own_first the round's fetch goes in
    // first and must wait for its write. Otherwise the other slices'
    // fetches go first and meet the write in the table.
    task automatic slot_round(input int round, input bit own_first);
        int unsigned start;
        int unsigned answered_before [4];
        logic [3:0] others;
        int waited;
        int c;
        c = round % 4;
        others = 4'hF & ~(4'b1 << c);
        if (entry_issued % 16 != 0)
            kelvin_sce_tb.error($sformatf("d1_slots round %0d: starts after %0d entry writes, not a multiple of 16", round, entry_issued));
        start = entry_issued;

        // writes ahead, with keys other than the round's
        for (int j = 0; j < round; j++)
            send(j % 4, 2'd1, round_line(round, 5, 12'h100 * 12'(j + 1)), plain_entry(round, 5, j, j % 4));
        waited = 0;
        while (entry_issued < start + round && waited < 2000) begin
            @(negedge clk);
            waited++;
        end

        // the round's write
        round_number = round;
        round_slice = c;
        round_write = entry_address(c, round_line(round, 0, ROUND_KEY));
        for (int o = 0; o < 4; o++) begin
            round_fetch[o] = o == c ? round_write : entry_address(o, round_line(round, 1 + o, ROUND_KEY));
            answered_before[o] = answers(o);
        end
        round_issued = 0;
        round_answered = 0;
        round_taken = 0;
        round_own_first = own_first;
        round_active = 1;
        send(c, 2'd1, round_line(round, 0, ROUND_KEY), plain_entry(round, 0, 0, c));

        if (own_first) begin
            send(c, 2'd0, round_line(round, 0, ROUND_KEY), plain_entry(round, 0, 0, c));
            waited = 0;
            while (!round_taken && waited < 1000) begin
                @(negedge clk);
                waited++;
            end
            if (!round_taken)
                kelvin_sce_tb.error($sformatf("d1_slots round %0d: the fetch of slice %0d was never taken", round, c));
            for (int o = 0; o < 4; o++)
                if (o != c)
                    send(o, 2'd0, round_line(round, 1 + o, ROUND_KEY), 64'h0);
            wait_answers(4'hF, answered_before, round);
        end else begin
            waited = 0;
            while (!round_issued && waited < 1000) begin
                @(negedge clk);
                waited++;
            end
            for (int o = 0; o < 4; o++)
                if (o != c)
                    send(o, 2'd0, round_line(round, 1 + o, ROUND_KEY), 64'h0);
            wait_answers(others, answered_before, round);
            send(c, 2'd0, round_line(round, 0, ROUND_KEY), plain_entry(round, 0, 0, c));
            wait_answers(4'b1 << c, answered_before, round);
        end
        round_active = 0;

        // the rest of the round's 16 entry writes
        for (int j = 0; j < 15 - round; j++)
            send(j % 4, 2'd1, round_line(round, 6, 12'h100 * 12'(j + 1) + 12'h80), plain_entry(round, 6, j, j % 4));
        waited = 0;
        while (entry_issued < start + 16 && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        wait_until_quiet();
    endtask

    task automatic scenario_d1_slots();
        wait_cycles(200);
        wait_until_quiet();
        for (int round = 0; round < 16; round++)
            slot_round(round, 1);
        for (int round = 0; round < 16; round++)
            slot_round(round, 0);
        commit();
        wait_cycles(200);
    endtask

    // Required covers of each directed case
    function automatic void require(input string name, input int unsigned value);
        if (value == 0)
            kelvin_sce_tb.error($sformatf("cover %s never reached", name));
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycle_limit));
        void'($value$plusargs("max_errors=%d", kelvin_sce_tb.max_errors));
        void'($urandom(seed));
        for (int c = 0; c < 4; c++)
            slice_settings(c, 0, 0, 16, 8, 6);
        case (test)
            "r4_1": begin
                stall_percent = 10;
                block_span = 512;
            end
            "r4_13": begin
                latency_min = 1;
                latency_max = 6;
                stall_percent = 0;
            end
            "r4_2": begin
                latency_min = 1;
                latency_max = 4;
                stall_percent = 5;
            end
            "d1_slots": begin
                latency_min = 1;
                latency_max = 4;
                write_extra = 200;
                stall_percent = 0;
            end
            "r4_11": begin
                latency_min = 30;
                latency_max = 40;
                stall_percent = 0;
            end
            default: begin
            end
        endcase
        void'($value$plusargs("latency_min=%d", latency_min));
        void'($value$plusargs("latency_max=%d", latency_max));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("write_extra=%d", write_extra));
        void'($value$plusargs("span=%d", block_span));

        wait_cycles(8);
        rst_n = 1'b1;
        wait_cycles(4);
        start_request = 1;
        while (!running)
            @(negedge clk);
        start_request = 0;

        case (test)
            "mixed": scenario_mixed();
            "r4_1": scenario_r4_1();
            "r4_13": scenario_r4_13();
            "r4_2": scenario_r4_2();
            "d1_slots": scenario_d1_slots();
            "r4_11": scenario_r4_11();
            default: kelvin_sce_tb.error($sformatf("unknown test %s", test));
        endcase

        u_checks.report();
        $display("COVER commits %0d", commits);
        $display("COVER d1_slots_rounds %0d", cover_slot_rounds);
        $display("COVER d1_other_fetches_answered %0d", cover_other_fetches);
        $display("COVER d1_other_fetches_before_response %0d", cover_other_early);
        $display("COVER r4_11_pushes_after_finish %0d", r4_11_window_pushes);
        $display("COVER r4_11_pushes_after_flush_start %0d", r4_11_pushes_after_flush);
        $display("COVER r4_11_pushes_after_commit_word %0d", r4_11_pushes_after_commit_word);
        $display("COVER r4_11_pushes_before_finish %0d", r4_11_pushes_before_finish);
        $display("COVER r4_11_next_drain_words %0d", r4_11_next_drain_words);
        $display("COVER r4_11_first_push_after_finish_cycle %0d", r4_11_first_window_push);
        require("commits", commits);
        case (test)
            "r4_1": begin
                require("pops", u_checks.cover_pops);
                require("pushes", u_checks.cover_pushes);
                require("r4_1_pops_with_push_waiting", u_checks.cover_pop_contested);
                require("r4_1_raises_over_popped_index", u_checks.cover_raise_popped);
                require("popped_blocks_offered", u_checks.cover_popped_offered);
            end
            "r4_13": begin
                require("r4_13_contests", u_checks.cover_contest);
                require("r4_13_offsets_0_to_40", u_checks.offsets_covered() == 41);
            end
            "r4_2": begin
                require("r4_2_full_cycles", u_checks.cover_full_cycles);
                require("r4_2_writeback_offered_full", u_checks.cover_offered_full[1]);
                require("r4_2_append_offered_full", u_checks.cover_offered_full[2]);
                require("r4_2_writethrough_offered_full", u_checks.cover_offered_full[3]);
                require("r4_2_push_wanted_full", u_checks.cover_push_wanted_full);
                require("r4_2_entry_write_16th", u_checks.cover_issued_16th[0]);
                require("r4_2_record_write_16th", u_checks.cover_issued_16th[1]);
                require("r4_2_stack_write_16th", u_checks.cover_issued_16th[2]);
                require("r4_2_header_write_16th", u_checks.cover_issued_16th[3]);
            end
            "r4_11": begin
                require("pushes", u_checks.cover_pushes);
                require("recycled_blocks", u_checks.cover_recycled);
                require("r4_11_pushes_after_finish", r4_11_window_pushes);
                require("r4_11_pushes_after_flush_start", r4_11_pushes_after_flush);
                require("r4_11_pushes_before_finish", r4_11_pushes_before_finish);
                require("r4_11_next_drain_words", r4_11_next_drain_words);
            end
            "d1_slots": begin
                require("d1_slots_rounds_16", cover_slot_rounds == 16);
                require("d1_other_fetches_answered_96", cover_other_fetches == 96);
                require("d1_other_fetches_before_response", cover_other_early);
            end
            default: begin
            end
        endcase
        finish_run();
    end

    task automatic finish_run();
        if (kelvin_sce_tb.errors == 0)
            $display("WALKER UNIT PASS test=%s seed=%0d cycles=%0d", test, seed, cycle);
        else
            $display("WALKER UNIT FAIL test=%s seed=%0d cycles=%0d errors=%0d first: %s", test, seed, cycle,
                     kelvin_sce_tb.errors, kelvin_sce_tb.first_error);
        $finish;
    endtask

    always @(posedge clk)
        if (cycle == cycle_limit) begin
            kelvin_sce_tb.error($sformatf("test %s did not finish in %0d cycles", test, cycle_limit));
            finish_run();
        end

endmodule
