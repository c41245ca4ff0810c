#!/usr/bin/env bash
# Four-state simulation: no control output of kelvin_slice or kelvin_sce is unknown after reset
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/xcheck
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
only=all
replacements=()

while [ $# -gt 0 ]; do
    case $1 in
        --only) only=$2; shift 2 ;;
        # compile FILE in place of the design or model file of the same name
        --replace) replacements+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
        *) echo "usage: $0 [--only slice|top] [--replace FILE]..."; exit 2 ;;
    esac
done

passed=0
failed=0
report() {
    echo "$1 $2"
    if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

version=$("$iverilog" -V 2>&1 | head -1)
case $version in
    *"version 13."*) ;;
    *) report FAIL "icarus: version 13 needed, found '$version'"; echo "$passed passed, $failed failed"; exit 1 ;;
esac

mkdir -p "$work"

# design files, with any replacement swapped in
sources() {
    for file in "$@"; do
        chosen=$file
        for replacement in "${replacements[@]+"${replacements[@]}"}"; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                chosen=$replacement
            fi
        done
        echo "$chosen"
    done
}

models="sim/macros/*.v tb/slice/ICGx1_ASAP7_75t_R.v"

# unknown samples per output group, counted alike by both benches: the
# negative-edge sampler calls note(group, unknown) while checking is set
cat > "$work/xcheck_note.svh" <<'EOF'
    reg checking = 1'b0;
    integer bad [0:GROUPS-1];
    integer first_bad [0:GROUPS-1];
    integer cycle = 0;
    integer i;
    initial for (i = 0; i < GROUPS; i = i + 1) begin bad[i] = 0; first_bad[i] = -1; end

    task note(input integer group, input unknown);
        if (unknown) begin
            if (bad[group] == 0) first_bad[group] = cycle;
            bad[group] = bad[group] + 1;
        end
    endtask
EOF

cat > "$work/xcheck_slice.sv" <<'EOF'
`timescale 1ps/1ps
module xcheck_slice;
    reg clk = 1'b0;
    always #555 clk = ~clk;

    reg          rst_n = 1'b0;
    reg          port_rst_n = 1'b0;
    reg          req_valid = 1'b0;
    reg          req_write = 1'b0;
    reg          req_last = 1'b0;
    reg  [26:0]  req_line = 27'd0;
    reg  [11:0]  req_tag = 12'd0;
    reg  [255:0] req_data = {256{1'bx}};
    reg  [31:0]  req_strb = {32{1'bx}};
    reg          walk_req_ready = 1'b1;
    reg          walk_rsp_valid = 1'b0;
    reg  [63:0]  walk_rsp_data = 64'd0;
    reg          refill_valid = 1'b0;
    reg  [27:0]  refill_block = 28'h100;
    reg          free_ready = 1'b1;
    reg          cmt_epoch = 1'b0;
    reg          cmt_flush = 1'b0;
    reg          cmt_drain = 1'b0;
    reg          media_credit = 1'b0;
    reg          media_done = 1'b0;
    wire [7:0]   scan_out;
    wire         req_ready;
    wire         walk_req_valid;
    wire [1:0]   walk_req_op;
    wire [26:0]  walk_req_line;
    wire [7:0]   walk_req_index;
    wire [63:0]  walk_req_data;
    wire         refill_ready;
    wire         free_valid;
    wire [26:0]  free_line;
    wire [27:0]  free_block;
    wire         free_no_block;
    wire         cmt_done;
    wire         cmt_draining;
    wire         cmt_idle;
    wire [8:0]   cmt_log_count;
    wire         cmt_release;
    wire         media_req_valid;
    wire [1:0]   media_req_op;
    wire [39:0]  media_req_addr;
    wire [39:0]  media_req_src_addr;
    wire [11:0]  media_req_tag;
    wire [255:0] media_req_data;
    wire [31:0]  media_req_strb;

    kelvin_slice dut (
        .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(1'b0), .test_mode(1'b0),
        .scan_in(8'd0), .scan_out(scan_out),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_line(req_line),
        .req_tag(req_tag), .req_data(req_data), .req_strb(req_strb), .req_last(req_last),
        .walk_req_valid(walk_req_valid), .walk_req_ready(walk_req_ready), .walk_req_op(walk_req_op),
        .walk_req_line(walk_req_line), .walk_req_index(walk_req_index), .walk_req_data(walk_req_data),
        .walk_rsp_valid(walk_rsp_valid), .walk_rsp_data(walk_rsp_data),
        .refill_valid(refill_valid), .refill_ready(refill_ready), .refill_block(refill_block),
        .free_valid(free_valid), .free_ready(free_ready), .free_line(free_line), .free_block(free_block),
        .free_no_block(free_no_block),
        .cmt_epoch(cmt_epoch), .cmt_flush(cmt_flush), .cmt_done(cmt_done), .cmt_drain(cmt_drain),
        .cmt_draining(cmt_draining), .cmt_idle(cmt_idle), .cmt_log_count(cmt_log_count), .cmt_release(cmt_release),
        .media_req_valid(media_req_valid), .media_req_op(media_req_op), .media_req_addr(media_req_addr),
        .media_req_src_addr(media_req_src_addr), .media_req_tag(media_req_tag), .media_req_data(media_req_data),
        .media_req_strb(media_req_strb), .media_credit(media_credit), .media_done(media_done)
    );

    // unknown samples per output group
    localparam GROUPS = 6;
    `include "xcheck_note.svh"

    integer media_beats = 0;
    integer walk_requests = 0;
    integer refills = 0;
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (media_req_valid === 1'b1) media_beats = media_beats + 1;
        if (walk_req_valid === 1'b1 && walk_req_ready) walk_requests = walk_requests + 1;
        if (refill_valid && refill_ready === 1'b1) refills = refills + 1;
        if (checking) begin
            note(0, (^req_ready) === 1'bx);
            note(1, (^{walk_req_valid, walk_req_op}) === 1'bx);
            note(2, (^refill_ready) === 1'bx);
            note(3, (^{free_valid, free_no_block}) === 1'bx);
            note(4, (^{cmt_done, cmt_draining, cmt_idle, cmt_release, cmt_log_count}) === 1'bx);
            note(5, (^{media_req_valid, media_req_op}) === 1'bx);
        end
    end

    // walker answers fetches and write-throughs, media returns credits
    always @(posedge clk) begin
        walk_rsp_valid <= 1'b0;
        media_credit <= 1'b0;
        if (rst_n && walk_req_valid && walk_req_ready && (walk_req_op == 2'd0 || walk_req_op == 2'd3))
            walk_rsp_valid <= #200 1'b1;
        if (rst_n && media_req_valid)
            media_credit <= #200 1'b1;
    end

    task send_read(input [26:0] line);
        begin
            while (!req_ready) @(posedge clk);
            @(posedge clk);
            req_valid <= 1'b1; req_write <= 1'b0; req_last <= 1'b0; req_line <= line; req_tag <= line[11:0];
            @(posedge clk);
            req_last <= 1'b1;
            @(posedge clk);
            req_valid <= 1'b0; req_last <= 1'b0;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #300 port_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(negedge clk);
        checking = 1'b1;

        // a few fresh blocks
        refill_valid <= 1'b1;
        repeat (12) begin
            @(posedge clk);
            if (refill_ready) refill_block <= refill_block + 28'd1;
        end
        refill_valid <= 1'b0;

        fork
            begin : reads
                send_read(27'd5);
                send_read(27'd300);
                send_read(27'd5);
            end
            begin : limit
                repeat (3000) @(posedge clk);
                disable reads;
            end
        join_any
        disable limit;
        repeat (100) @(posedge clk);

        // flush and an empty drain
        @(posedge clk) cmt_flush <= 1'b1;
        @(posedge clk) cmt_flush <= 1'b0;
        repeat (100) @(posedge clk);
        @(posedge clk) begin cmt_epoch <= 1'b1; cmt_drain <= 1'b1; end
        @(posedge clk) cmt_drain <= 1'b0;
        repeat (100) @(posedge clk);

        $display("XCHECK kelvin_slice req_ready                      %0d %0d", bad[0], first_bad[0]);
        $display("XCHECK kelvin_slice walk_req_valid,op              %0d %0d", bad[1], first_bad[1]);
        $display("XCHECK kelvin_slice refill_ready                   %0d %0d", bad[2], first_bad[2]);
        $display("XCHECK kelvin_slice free_valid,no_block            %0d %0d", bad[3], first_bad[3]);
        $display("XCHECK kelvin_slice cmt_done,draining,idle,release,log_count %0d %0d", bad[4], first_bad[4]);
        $display("XCHECK kelvin_slice media_req_valid,op             %0d %0d", bad[5], first_bad[5]);
        $display("XCHECK_END %0d cycles, %0d refills, %0d walker requests, %0d media beats", cycle, refills,
                 walk_requests, media_beats);
        $finish;
    end
endmodule
EOF

cat > "$work/xcheck_top.sv" <<'EOF'
`timescale 1ps/1ps
module xcheck_top;
    reg clk = 1'b0;
    reg csr_clk = 1'b0;
    always #555 clk = ~clk;
    always #5000 csr_clk = ~csr_clk;

    reg          rst_n = 1'b0;
    reg          csr_rst_n = 1'b0;
    reg          host_req_valid = 1'b0;
    reg          host_req_write = 1'b0;
    reg  [34:6]  host_req_addr = 29'd0;
    reg  [11:0]  host_req_tag = 12'd0;
    reg  [511:0] host_req_data = {512{1'bx}};
    reg  [63:0]  host_req_strb = {64{1'bx}};
    reg  [3:0]   media_credit = 4'd0;
    reg          dram_bvalid = 1'b0;
    reg  [2:0]   dram_bid = 3'd0;
    reg          dram_rvalid = 1'b0;
    reg  [2:0]   dram_rid = 3'd0;
    reg          csr_req = 1'b0;
    reg          csr_write = 1'b0;
    reg  [11:2]  csr_addr = 10'd0;
    reg  [31:0]  csr_wdata = 32'd0;
    wire [8:0]   scan_out;
    wire         host_req_ready;
    wire [3:0]   media_valid;
    wire [1:0]   media_op [0:3];
    wire [39:0]  media_addr [0:3];
    wire [39:0]  media_src [0:3];
    wire [11:0]  media_tag [0:3];
    wire [255:0] media_data [0:3];
    wire [31:0]  media_strb [0:3];
    wire [2:0]   dram_awid;
    wire [39:0]  dram_awaddr;
    wire [7:0]   dram_awlen;
    wire [2:0]   dram_awsize;
    wire [1:0]   dram_awburst;
    wire         dram_awvalid;
    wire [63:0]  dram_wdata;
    wire [7:0]   dram_wstrb;
    wire         dram_wlast;
    wire         dram_wvalid;
    wire         dram_bready;
    wire [2:0]   dram_arid;
    wire [39:0]  dram_araddr;
    wire [7:0]   dram_arlen;
    wire [2:0]   dram_arsize;
    wire [1:0]   dram_arburst;
    wire         dram_arvalid;
    wire         dram_rready;
    wire         csr_ack;
    wire [31:0]  csr_rdata;

    kelvin_sce dut (
        .clk(clk), .rst_n(rst_n), .csr_clk(csr_clk), .csr_rst_n(csr_rst_n), .scan_en(1'b0), .test_mode(1'b0),
        .scan_in(9'd0), .scan_out(scan_out),
        .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_write(host_req_write),
        .host_req_addr(host_req_addr), .host_req_tag(host_req_tag), .host_req_data(host_req_data),
        .host_req_strb(host_req_strb),
        .media0_req_valid(media_valid[0]), .media0_req_op(media_op[0]), .media0_req_addr(media_addr[0]),
        .media0_req_src_addr(media_src[0]), .media0_req_tag(media_tag[0]), .media0_req_data(media_data[0]),
        .media0_req_strb(media_strb[0]), .media0_credit(media_credit[0]), .media0_done(1'b0),
        .media1_req_valid(media_valid[1]), .media1_req_op(media_op[1]), .media1_req_addr(media_addr[1]),
        .media1_req_src_addr(media_src[1]), .media1_req_tag(media_tag[1]), .media1_req_data(media_data[1]),
        .media1_req_strb(media_strb[1]), .media1_credit(media_credit[1]), .media1_done(1'b0),
        .media2_req_valid(media_valid[2]), .media2_req_op(media_op[2]), .media2_req_addr(media_addr[2]),
        .media2_req_src_addr(media_src[2]), .media2_req_tag(media_tag[2]), .media2_req_data(media_data[2]),
        .media2_req_strb(media_strb[2]), .media2_credit(media_credit[2]), .media2_done(1'b0),
        .media3_req_valid(media_valid[3]), .media3_req_op(media_op[3]), .media3_req_addr(media_addr[3]),
        .media3_req_src_addr(media_src[3]), .media3_req_tag(media_tag[3]), .media3_req_data(media_data[3]),
        .media3_req_strb(media_strb[3]), .media3_credit(media_credit[3]), .media3_done(1'b0),
        .dram_awid(dram_awid), .dram_awaddr(dram_awaddr), .dram_awlen(dram_awlen), .dram_awsize(dram_awsize),
        .dram_awburst(dram_awburst), .dram_awvalid(dram_awvalid), .dram_awready(1'b1),
        .dram_wdata(dram_wdata), .dram_wstrb(dram_wstrb), .dram_wlast(dram_wlast), .dram_wvalid(dram_wvalid),
        .dram_wready(1'b1),
        .dram_bid(dram_bid), .dram_bresp(2'd0), .dram_bvalid(dram_bvalid), .dram_bready(dram_bready),
        .dram_arid(dram_arid), .dram_araddr(dram_araddr), .dram_arlen(dram_arlen), .dram_arsize(dram_arsize),
        .dram_arburst(dram_arburst), .dram_arvalid(dram_arvalid), .dram_arready(1'b1),
        .dram_rid(dram_rid), .dram_rdata(64'd0), .dram_rresp(2'd0), .dram_rlast(1'b1), .dram_rvalid(dram_rvalid),
        .dram_rready(dram_rready),
        .csr_req(csr_req), .csr_ack(csr_ack), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
        .csr_rdata(csr_rdata)
    );

    // unknown samples per output group
    localparam GROUPS = 11;
    `include "xcheck_note.svh"

    integer host_lines = 0;
    integer dram_writes = 0;
    integer dram_reads = 0;
    integer media_beats = 0;
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (host_req_valid && host_req_ready === 1'b1) host_lines = host_lines + 1;
        if (dram_awvalid === 1'b1) dram_writes = dram_writes + 1;
        if (dram_arvalid === 1'b1) dram_reads = dram_reads + 1;
        if (media_valid !== 4'd0) media_beats = media_beats + 1;
        if (checking) begin
            note(0, (^host_req_ready) === 1'bx);
            note(1, (^{media_valid[0], media_op[0]}) === 1'bx);
            note(2, (^{media_valid[1], media_op[1]}) === 1'bx);
            note(3, (^{media_valid[2], media_op[2]}) === 1'bx);
            note(4, (^{media_valid[3], media_op[3]}) === 1'bx);
            note(5, (^{dram_awvalid, dram_awid, dram_awlen, dram_awsize, dram_awburst}) === 1'bx);
            note(6, (^{dram_wvalid, dram_wlast}) === 1'bx);
            note(7, (^dram_bready) === 1'bx);
            note(8, (^{dram_arvalid, dram_arid, dram_arlen, dram_arsize, dram_arburst}) === 1'bx);
            note(9, (^dram_rready) === 1'bx);
            note(10, (^csr_ack) === 1'bx);
        end
    end

    // AXI responder, one write and one read at a time; media returns credits
    reg aw_seen = 1'b0;
    reg w_seen = 1'b0;
    always @(posedge clk) begin
        media_credit <= #200 4'd0;
        if (rst_n) begin
            media_credit <= #200 media_valid;
            if (dram_awvalid) begin aw_seen <= 1'b1; dram_bid <= #200 dram_awid; end
            if (dram_wvalid) w_seen <= 1'b1;
            if (dram_bvalid && dram_bready) dram_bvalid <= #200 1'b0;
            else if ((aw_seen || dram_awvalid) && (w_seen || dram_wvalid) && !dram_bvalid) begin
                dram_bvalid <= #200 1'b1;
                aw_seen <= 1'b0;
                w_seen <= 1'b0;
            end
            if (dram_rvalid && dram_rready) dram_rvalid <= #200 1'b0;
            else if (dram_arvalid && !dram_rvalid) begin dram_rvalid <= #200 1'b1; dram_rid <= #200 dram_arid; end
        end
    end

    reg [31:0] id_word = 32'd0;

    task csr_access(input write, input [11:0] byte_addr, input [31:0] data);
        begin
            @(posedge csr_clk);
            csr_write <= write; csr_addr <= byte_addr[11:2]; csr_wdata <= data;
            @(posedge csr_clk);
            csr_req <= 1'b1;
            while (csr_ack !== 1'b1) @(posedge csr_clk);
            if (!write && byte_addr == 12'h000) id_word = csr_rdata;
            csr_req <= 1'b0;
            while (csr_ack !== 1'b0) @(posedge csr_clk);
        end
    endtask

    integer c;
    initial begin
        repeat (3) @(posedge csr_clk);
        #300 begin rst_n = 1'b1; csr_rst_n = 1'b1; end
        repeat (4) @(posedge clk);
        @(negedge clk);
        checking = 1'b1;

        fork
            begin : stimulus
                csr_access(1'b0, 12'h000, 32'd0);
                csr_access(1'b1, 12'h010, 32'd1);
                csr_access(1'b1, 12'h014, 32'd2);
                csr_access(1'b1, 12'h018, 32'd3);
                for (c = 0; c < 4; c = c + 1) begin
                    csr_access(1'b1, 12'h020 + 4 * c, 32'h1000 * (c + 1));
                    csr_access(1'b1, 12'h030 + 4 * c, 32'h1000 * (c + 1) + 32'h800);
                end
                csr_access(1'b1, 12'h004, 32'd1);
                repeat (3000) @(posedge clk);

                // reads with unknown data and byte enables
                for (c = 0; c < 8; c = c + 1) begin
                    host_req_valid <= 1'b1; host_req_addr <= c; host_req_tag <= c;
                    @(posedge clk);
                    while (!host_req_ready) @(posedge clk);
                end
                host_req_valid <= 1'b0;
                repeat (400) @(posedge clk);
                csr_access(1'b0, 12'h008, 32'd0);
            end
            begin : limit
                repeat (20000) @(posedge clk);
                disable stimulus;
            end
        join_any
        disable limit;
        host_req_valid <= 1'b0;
        repeat (50) @(posedge clk);

        $display("XCHECK kelvin_sce host_req_ready                    %0d %0d", bad[0], first_bad[0]);
        $display("XCHECK kelvin_sce media0_req_valid,op               %0d %0d", bad[1], first_bad[1]);
        $display("XCHECK kelvin_sce media1_req_valid,op               %0d %0d", bad[2], first_bad[2]);
        $display("XCHECK kelvin_sce media2_req_valid,op               %0d %0d", bad[3], first_bad[3]);
        $display("XCHECK kelvin_sce media3_req_valid,op               %0d %0d", bad[4], first_bad[4]);
        $display("XCHECK kelvin_sce dram_awvalid,awid,awlen,awsize,awburst %0d %0d", bad[5], first_bad[5]);
        $display("XCHECK kelvin_sce dram_wvalid,wlast                 %0d %0d", bad[6], first_bad[6]);
        $display("XCHECK kelvin_sce dram_bready                       %0d %0d", bad[7], first_bad[7]);
        $display("XCHECK kelvin_sce dram_arvalid,arid,arlen,arsize,arburst %0d %0d", bad[8], first_bad[8]);
        $display("XCHECK kelvin_sce dram_rready                       %0d %0d", bad[9], first_bad[9]);
        $display("XCHECK kelvin_sce csr_ack                           %0d %0d", bad[10], first_bad[10]);
        $display("XCHECK_END %0d cycles, %0d host lines, %0d DRAM writes, %0d DRAM reads, %0d media beats, ID %h",
                 cycle, host_lines, dram_writes, dram_reads, media_beats, id_word);
        $finish;
    end
endmodule
EOF

# compile, run and judge one design
check() {
    design=$1
    top=$2
    shift 2
    files=$(sources "$@")
    log=$work/$design
    # shellcheck disable=SC2086
    if ! "$iverilog" -g2012 -I "$work" -o "$log.vvp" -s "$top" $files "$work/$top.sv" > "$log.compile.log" 2>&1; then
        report FAIL "$design: Icarus does not compile it:"
        grep -v "sorry: constant selects" "$log.compile.log" | grep -E "error|sorry|Unable|unsupported" | head -20 |
            sed 's/^/    /'
        return
    fi
    if ! timeout 600 "$vvp" -n "$log.vvp" > "$log.sim.log" 2>&1 || ! grep -q XCHECK_END "$log.sim.log"; then
        report FAIL "$design: simulation did not finish"
        tail -5 "$log.sim.log" | sed 's/^/    /'
        return
    fi
    while read -r _ _ group count first; do
        if [ "$count" = 0 ]; then
            report PASS "$design $group: known after reset"
        else
            report FAIL "$design $group: unknown in $count cycles, first in cycle $first"
        fi
    done < <(grep "^XCHECK kelvin" "$log.sim.log")
    echo "    $design: $(grep XCHECK_END "$log.sim.log" | cut -d' ' -f2-)"
}

slice_rtl="rtl/common/*.sv rtl/slice/*.sv"
top_rtl="rtl/common/*.sv rtl/slice/*.sv rtl/spine/*.sv rtl/kelvin_sce.sv"

if [ "$only" = all ] || [ "$only" = slice ]; then
    # shellcheck disable=SC2086
    check kelvin_slice xcheck_slice $models $slice_rtl
fi
if [ "$only" = all ] || [ "$only" = top ]; then
    # shellcheck disable=SC2086
    check kelvin_sce xcheck_top $models $top_rtl
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
