// Stack, slot and block checks of the walker unit bench at the DRAM, refill and free ports
`timescale 1ns / 1ps
module walker_unit_checks
    import kelvin_sce_tb_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0][27:0] block_start,
    input  logic [3:0][27:0] block_end,

    input  logic [2:0]       awid,
    input  logic [39:0]      awaddr,
    input  logic [7:0]       awlen,
    input  logic             awvalid,
    input  logic             awready,
    input  logic [63:0]      wdata,
    input  logic             wlast,
    input  logic             wvalid,
    input  logic             wready,
    input  logic [2:0]       bid,
    input  logic             bvalid,
    input  logic             bready,
    input  logic [2:0]       arid,
    input  logic [39:0]      araddr,
    input  logic [7:0]       arlen,
    input  logic             arvalid,
    input  logic             arready,
    input  logic [2:0]       rid,
    input  logic [63:0]      rdata,
    input  logic             rlast,
    input  logic             rvalid,
    input  logic             rready,

    input  logic [3:0]       fill_request,
    input  logic [3:0]       fill_done,
    input  logic [27:0]      fill_block,
    input  logic [3:0]       refill_valid,
    input  logic [3:0]       refill_ready,
    input  logic [3:0][27:0] refill_block,
    input  logic [3:0]       free_valid,
    input  logic [3:0]       free_ready,
    input  logic [3:0][27:0] free_block,
    input  logic [3:0]       free_no_block,
    input  logic [3:0]       free_pending,
    input  logic [3:0]       walk_pending,
    input  logic [3:0][1:0]  walk_pending_op,
    input  logic [3:0]       walk_req_ready,
    input  logic [3:0][26:0] walk_req_line,
    input  logic [3:0][7:0]  walk_req_index,
    input  logic [3:0][63:0] walk_req_data,
    input  logic             epoch_parity
);

    localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;
    localparam int WRITE_SLOTS = 16;
    localparam int TOP_STEP_LIMIT = 4096;

    // block owners
    localparam int OWN_REFILL = 1;
    localparam int OWN_SLICE = 2;
    localparam int OWN_FREED = 3;
    localparam int OWN_PUSHED = 4;
    localparam int OWN_STACK = 5;
    localparam int OWN_POPPED = 6;

    // write classes
    localparam int CLASS_ENTRY = 0;
    localparam int CLASS_RECORD = 1;
    localparam int CLASS_STACK = 2;
    localparam int CLASS_HEADER = 3;
    localparam int CLASS_OTHER = 4;

    longint unsigned cycle = 0;
    bit trace_windows = 0;

    initial
        trace_windows = $test$plusargs("trace_windows");

    function automatic void fail(input string text);
        kelvin_sce_tb.error(text);
    endfunction

    function automatic string owner_name(input int owner);
        case (owner)
            OWN_REFILL: return "in the refill register";
            OWN_SLICE: return "held by the slice";
            OWN_FREED: return "freed and held by the walker";
            OWN_PUSHED: return "pushed above the top";
            OWN_STACK: return "under the stack top";
            OWN_POPPED: return "popped";
            default: return "unknown";
        endcase
    endfunction

    // Address classes

    function automatic bit is_stack(input logic [39:0] address);
        return address[39:33] == STACK_BASE;
    endfunction

    function automatic int header_of(input logic [39:0] address);
        if (address[39:32] == META_BASE && address[31:0] < 32'h48)
            return int'(address[6:3]);
        return -1;
    endfunction

    function automatic int class_of(input logic [39:0] address);
        if (address[39:32] == REMAP_BASE)
            return CLASS_ENTRY;
        if (is_stack(address))
            return CLASS_STACK;
        if (header_of(address) >= 0)
            return CLASS_HEADER;
        if (address[39:32] == META_BASE && address[31:0] >= 32'h1000 && address[31:0] < 32'h5000)
            return CLASS_RECORD;
        return CLASS_OTHER;
    endfunction

    function automatic logic [29:0] stack_key(input int channel, input logic [27:0] index);
        return {2'(channel), index};
    endfunction

    // Writes in address order, numbered from 0. A burst's beats follow in
    // the same order, so the W side numbers its bursts the same way.
    int unsigned aw_total = 0;
    int unsigned w_bursts = 0;
    int unsigned w_beat = 0;
    int unsigned b_total = 0;
    logic [2:0] wr_id [int unsigned];
    logic [39:0] wr_addr [int unsigned];
    int unsigned wr_beats [int unsigned];
    longint unsigned wr_aw [int unsigned];
    longint unsigned wr_first [int unsigned];
    logic [63:0] wr_data [int unsigned][$];
    logic [27:0] wr_durable_top [int unsigned];
    int unsigned b_queue [8][$];
    logic [39:0] read_address [8][$];

    // stack state per channel
    logic [27:0] durable_top [4];
    logic [27:0] issued_top [4];
    logic [27:0] bump_durable [4];
    longint unsigned last_lower [logic [29:0]];
    bit popped_once [logic [29:0]];
    longint unsigned push_aw [logic [29:0]][$];
    longint unsigned push_b [logic [29:0]][$];
    int unsigned push_number [logic [29:0]][$];
    logic [27:0] push_block [logic [29:0]][$];
    int unsigned push_open [4][$];

    // header word of each slice in flight: number and response cycle
    bit header_seen [4];
    int unsigned header_number [4];
    longint unsigned header_b [4];

    // Pop windows, from the pop's address handshake to the response of the
    // header word that lowers the top for it
    int unsigned windows = 0;
    int win_channel [int unsigned];
    longint unsigned win_ar [int unsigned];
    logic [27:0] win_index [int unsigned];
    longint unsigned win_r [int unsigned];
    longint win_lower [int unsigned];
    longint unsigned win_end [int unsigned];
    bit win_contested [int unsigned];
    int unsigned win_list [4][$];
    int unsigned pop_reads [$];
    int unsigned popped_window [logic [27:0]];

    // blocks
    int owner [logic [27:0]];
    int owner_channel [logic [27:0]];
    int freed_count [4];
    int pushed_count [4];
    bit fill_request_q [4];
    bit free_offered [4];

    // covers
    bit push_wanted [4];
    bit pop_wanted [4];
    longint unsigned push_rise [4];
    longint unsigned pop_rise [4];
    int unsigned cover_contest = 0;
    int unsigned contest_delta [int];
    int unsigned fill_offset [int];
    longint unsigned offer_cycle [4];
    bit offer_seen [4];
    int unsigned cover_pop_contested = 0;
    int unsigned cover_raise_popped = 0;
    int unsigned cover_popped_offered = 0;
    int unsigned cover_recycled = 0;
    int unsigned cover_bump = 0;
    int unsigned cover_pushes = 0;
    int unsigned cover_pops = 0;
    int unsigned cover_fetch_after_write = 0;
    int unsigned cover_entry_writes = 0;
    int unsigned cover_record_writes = 0;
    longint unsigned entry_write_cycle [logic [36:0]];
    int unsigned cover_raises = 0;
    int unsigned cover_full_cycles = 0;
    int unsigned cover_offered_full [4];
    int unsigned cover_free_full = 0;
    int unsigned cover_push_wanted_full = 0;
    int unsigned cover_issued_16th [5];
    int unsigned max_writes = 0;
    int writes_open_end = 0;

    // slice header words and pushed blocks by issue cycle, for the r4_11 case
    logic [63:0] word_value [4][$];
    longint unsigned word_aw [4][$];
    longint unsigned word_b [4][$];
    int unsigned word_number [4][$];
    longint unsigned push_log_aw [4][$];
    logic [27:0] push_log_block [4][$];

    initial begin
        for (int c = 0; c < 4; c++) begin
            durable_top[c] = '0;
            issued_top[c] = '0;
            bump_durable[c] = '0;
            header_seen[c] = 0;
            header_b[c] = 0;
            freed_count[c] = 0;
            pushed_count[c] = 0;
            fill_request_q[c] = 0;
            offer_seen[c] = 0;
            free_offered[c] = 0;
            push_wanted[c] = 0;
            pop_wanted[c] = 0;
            push_rise[c] = 0;
            pop_rise[c] = 0;
            cover_offered_full[c] = 0;
        end
        for (int k = 0; k < 5; k++)
            cover_issued_16th[k] = 0;
    end

    function automatic int writes_open();
        int started;
        started = int'(w_bursts) + (w_beat > 0 ? 1 : 0);
        if (int'(aw_total) > started)
            started = int'(aw_total);
        return started - int'(b_total);
    endfunction

    // Pushes and pops of one channel

    function automatic void check_push_start(input int channel, input int unsigned number);
        longint unsigned start;
        start = wr_first[number];
        foreach (win_list[channel][j]) begin
            int unsigned n;
            n = win_list[channel][j];
            if (win_ar[n] <= cycle && start <= win_end[n]) begin
                if (win_ar[n] < start)
                    fail($sformatf("D7 (design review R4-1): push to stack %0d at index %0d issued in cycle %0d while the pop of index %0d issued in cycle %0d has no durable header word lowering the top",
                                   channel, wr_addr[number][30:3], start, win_index[n], win_ar[n]));
                else
                    fail($sformatf("D1/D7 (design review R4-13): push to stack %0d at index %0d (first handshake cycle %0d) and pop of index %0d (cycle %0d) outstanding together",
                                   channel, wr_addr[number][30:3], start, win_index[n], win_ar[n]));
            end
        end
    endfunction

    function automatic void pop_issued(input int channel, input logic [27:0] index);
        int unsigned n;
        foreach (push_open[channel][j])
            fail($sformatf("D1/D7 (design review R4-13): pop of stack %0d index %0d issued while the push to index %0d issued in cycle %0d awaits its response",
                           channel, index, wr_addr[push_open[channel][j]][30:3], wr_aw[push_open[channel][j]]));
        n = windows;
        windows++;
        win_channel[n] = channel;
        win_ar[n] = cycle;
        win_index[n] = index;
        win_r[n] = NEVER;
        win_lower[n] = -1;
        win_end[n] = NEVER;
        win_contested[n] = 0;
        win_list[channel].push_back(n);
        pop_reads.push_back(n);
        popped_once[stack_key(channel, index)] = 1;
        cover_pops++;
        while (win_list[channel].size() > 6 && win_end[win_list[channel][0]] != NEVER)
            void'(win_list[channel].pop_front());
    endfunction

    function automatic void pop_data(input logic [27:0] block);
        int unsigned n;
        if (pop_reads.size() == 0) begin
            fail("bench: stack read data without a pop");
        end else begin
            n = pop_reads.pop_front();
            win_r[n] = cycle;
            if (!owner.exists(block) || owner[block] != OWN_STACK)
                fail($sformatf("D7/D8 (design review R4-1): pop of stack %0d index %0d returned block %07h, which is %s",
                               win_channel[n], win_index[n], block,
                               owner.exists(block) ? owner_name(owner[block]) : "not a pushed block"));
            owner[block] = OWN_POPPED;
            owner_channel[block] = win_channel[n];
            popped_window[block] = n;
        end
    endfunction

    function automatic void push_judged(input int channel, input logic [27:0] index, input int unsigned number,
                                        input logic [27:0] block);
        logic [29:0] key;
        key = stack_key(channel, index);
        if (!owner.exists(block) || owner[block] != OWN_FREED || owner_channel[block] != channel) begin
            fail($sformatf("D8/D9 (design review R4-12): push of block %07h to stack %0d index %0d, and the block is %s",
                           block, channel, index, owner.exists(block) ? owner_name(owner[block]) : "never handed out"));
        end else begin
            freed_count[channel]--;
        end
        pushed_count[channel]++;
        owner[block] = OWN_PUSHED;
        owner_channel[block] = channel;
        push_log_aw[channel].push_back(wr_aw[number]);
        push_log_block[channel].push_back(block);
        push_aw[key].push_back(wr_aw[number]);
        push_b[key].push_back(NEVER);
        push_number[key].push_back(number);
        push_block[key].push_back(block);
        if (push_aw[key].size() > 3) begin
            void'(push_aw[key].pop_front());
            void'(push_b[key].pop_front());
            void'(push_number[key].pop_front());
            void'(push_block[key].pop_front());
        end
        cover_pushes++;
    endfunction

    // A slice header word: lowering marks the indices it uncovers, and a
    // raise must cover only durable pushes issued after the last lowering.
    function automatic void slice_word(input int slice, input int unsigned number, input logic [63:0] value);
        logic [27:0] top;
        logic [27:0] low;
        longint unsigned issued;
        top = value[55:28];
        issued = wr_aw[number];
        low = wr_durable_top[number] < issued_top[slice] ? wr_durable_top[number] : issued_top[slice];
        word_value[slice].push_back(value);
        word_aw[slice].push_back(issued);
        word_b[slice].push_back(NEVER);
        word_number[slice].push_back(number);

        foreach (win_list[slice][j]) begin
            int unsigned n;
            n = win_list[slice][j];
            if (win_lower[n] < 0 && win_r[n] != NEVER && issued > win_r[n] && top <= win_index[n])
                win_lower[n] = longint'(number);
        end

        if (top < issued_top[slice]) begin
            if (int'(issued_top[slice] - top) > TOP_STEP_LIMIT)
                fail($sformatf("D7 (design review R3-6): slice %0d header word lowers the top from %0d to %0d", slice, issued_top[slice], top));
            else
                for (logic [27:0] i = top; i < issued_top[slice]; i++)
                    last_lower[stack_key(slice, i)] = issued;
        end

        if (top > low) begin
            if (int'(top - low) > TOP_STEP_LIMIT) begin
                fail($sformatf("D7 (design review R3-6): slice %0d header word raises the top from %0d to %0d", slice, low, top));
            end else begin
                for (logic [27:0] i = low; i < top; i++) begin
                    logic [29:0] key;
                    int pick;
                    key = stack_key(slice, i);
                    pick = -1;
                    if (push_aw.exists(key))
                        foreach (push_aw[key][p])
                            if (push_aw[key][p] < issued)
                                pick = p;
                    if (pick < 0) begin
                        fail($sformatf("D7 (design review R4-1): slice %0d header word issued in cycle %0d raises the top over index %0d, which no push wrote",
                                       slice, issued, i));
                    end else begin
                        if (push_b[key][pick] >= issued)
                            fail($sformatf("D7 (design review R3-6): slice %0d header word issued in cycle %0d raises the top over index %0d, whose push issued in cycle %0d is not durable",
                                           slice, issued, i, push_aw[key][pick]));
                        if (last_lower.exists(key) && push_aw[key][pick] <= last_lower[key])
                            fail($sformatf("D7 (design review R4-1): slice %0d header word issued in cycle %0d raises the top over index %0d, whose last push (cycle %0d) came before the word that popped it (cycle %0d)",
                                           slice, issued, i, push_aw[key][pick], last_lower[key]));
                        if (owner.exists(push_block[key][pick]) && owner[push_block[key][pick]] != OWN_PUSHED
                            && owner[push_block[key][pick]] != OWN_STACK)
                            fail($sformatf("D8 (design review R4-1): slice %0d header word raises the top over block %07h at index %0d while the block is %s",
                                           slice, push_block[key][pick], i, owner_name(owner[push_block[key][pick]])));
                        else if (owner[push_block[key][pick]] == OWN_PUSHED) begin
                            owner[push_block[key][pick]] = OWN_STACK;
                            pushed_count[slice]--;
                        end
                        if (popped_once.exists(key))
                            cover_raise_popped++;
                        cover_raises++;
                    end
                end
            end
        end
        issued_top[slice] = top;
    endfunction

    // Entry writes and appends as the slices handed them over
    logic [63:0] entry_expected [logic [28:0]][$];
    logic [63:0] record_expected [logic [10:0]];

    function automatic void requests_taken();
        for (int c = 0; c < 4; c++)
            if (walk_pending[c] && walk_req_ready[c]) begin
                if (walk_pending_op[c] == 2'd1 || walk_pending_op[c] == 2'd3)
                    entry_expected[{2'(c), walk_req_line[c]}].push_back(walk_req_data[c]);
                if (walk_pending_op[c] == 2'd2)
                    record_expected[{2'(c), epoch_parity, walk_req_index[c]}] = walk_req_data[c];
            end
    endfunction

    function automatic void entry_written(input logic [39:0] address, input logic [63:0] value);
        logic [28:0] key;
        key = address[31:3];
        if (!entry_expected.exists(key) || entry_expected[key].size() == 0) begin
            fail($sformatf("A4 (design review R4-4): entry write of slice %0d line %07h carries %016h, and no write of that entry was taken",
                           address[31:30], address[29:3], value));
        end else begin
            if (value != entry_expected[key][0])
                fail($sformatf("A4, C1 (design review R4-4, R3-13): entry write of slice %0d line %07h carries %016h, expected %016h, the oldest write of that entry taken",
                               address[31:30], address[29:3], value, entry_expected[key][0]));
            void'(entry_expected[key].pop_front());
            cover_entry_writes++;
        end
    endfunction

    function automatic void record_written(input logic [39:0] address, input logic [63:0] value);
        logic [31:0] offset;
        logic [10:0] key;
        offset = address[31:0] - 32'h1000;
        key = {offset[13:12], offset[11], offset[10:3]};
        if (!record_expected.exists(key))
            fail($sformatf("A4 (design review R4-4): record write of slice %0d log %0d index %0d carries %016h, and no such append was taken",
                           key[10:9], key[8], key[7:0], value));
        else if (value != record_expected[key])
            fail($sformatf("A4 (design review R4-4): record write of slice %0d log %0d index %0d carries %016h, expected the append %016h",
                           key[10:9], key[8], key[7:0], value, record_expected[key]));
        else
            cover_record_writes++;
    endfunction

    function automatic void judge(input int unsigned number);
        for (int i = 0; i < int'(wr_beats[number]); i++) begin
            logic [39:0] address;
            int word;
            address = wr_addr[number] + 40'(8 * i);
            word = header_of(address);
            if (class_of(address) == CLASS_ENTRY)
                entry_written(address, wr_data[number][i]);
            if (class_of(address) == CLASS_RECORD)
                record_written(address, wr_data[number][i]);
            if (is_stack(address))
                push_judged(int'(address[32:31]), address[30:3], number, wr_data[number][i][27:0]);
            else if (word >= 1 && word <= 4)
                slice_word(word - 1, number, wr_data[number][i]);
        end
    endfunction

    function automatic bit complete(input int unsigned number);
        return number < aw_total && wr_data.exists(number) && wr_data[number].size() == wr_beats[number];
    endfunction

    // Port events

    function automatic void write_address();
        int unsigned number;
        int word;
        number = aw_total;
        aw_total++;
        wr_id[number] = awid;
        wr_addr[number] = awaddr;
        wr_beats[number] = int'(awlen) + 1;
        wr_aw[number] = cycle;
        if (!wr_first.exists(number))
            wr_first[number] = cycle;
        if (!wr_data.exists(number))
            wr_data[number] = {};
        b_queue[awid].push_back(number);

        word = header_of(awaddr);
        if (word >= 1 && word <= 4) begin
            if (header_seen[word - 1] && header_b[word - 1] >= wr_first[number])
                fail($sformatf("plan's one word a slice (design review R4-2): two header words of slice %0d outstanding, the second issued in cycle %0d",
                               word - 1, cycle));
            header_seen[word - 1] = 1;
            header_number[word - 1] = number;
            header_b[word - 1] = NEVER;
            wr_durable_top[number] = durable_top[word - 1];
        end
        if (class_of(awaddr) == CLASS_ENTRY)
            entry_write_cycle[awaddr[39:3]] = cycle;
        if (is_stack(awaddr)) begin
            check_push_start(int'(awaddr[32:31]), number);
            push_open[int'(awaddr[32:31])].push_back(number);
        end
        if (writes_open() == WRITE_SLOTS)
            cover_issued_16th[class_of(awaddr)]++;
        if (complete(number))
            judge(number);
    endfunction

    function automatic void write_beat();
        int unsigned number;
        number = w_bursts;
        if (!wr_first.exists(number))
            wr_first[number] = cycle;
        wr_data[number].push_back(wdata);
        w_beat++;
        if (wlast) begin
            w_bursts++;
            w_beat = 0;
        end
        if (complete(number))
            judge(number);
    endfunction

    function automatic void write_response();
        int unsigned number;
        if (b_queue[bid].size() == 0) begin
            fail($sformatf("bench: write response with ID %0d and no write", bid));
        end else begin
            number = b_queue[bid].pop_front();
            b_total++;
            for (int i = 0; i < int'(wr_beats[number]); i++) begin
                logic [39:0] address;
                logic [63:0] value;
                int word;
                address = wr_addr[number] + 40'(8 * i);
                value = i < wr_data[number].size() ? wr_data[number][i] : 64'h0;
                word = header_of(address);
                if (is_stack(address)) begin
                    logic [29:0] key;
                    key = stack_key(int'(address[32:31]), address[30:3]);
                    foreach (push_number[key][p])
                        if (push_number[key][p] == number)
                            push_b[key][p] = cycle;
                end
                if (word >= 1 && word <= 4) begin
                    durable_top[word - 1] = value[55:28];
                    for (int k = word_number[word - 1].size() - 1; k >= 0; k--)
                        if (word_number[word - 1][k] == number) begin
                            word_b[word - 1][k] = cycle;
                            break;
                        end
                    if (header_seen[word - 1] && header_number[word - 1] == number)
                        header_b[word - 1] = cycle;
                    foreach (win_list[word - 1][j]) begin
                        int unsigned n;
                        n = win_list[word - 1][j];
                        if (win_lower[n] == longint'(number)) begin
                            win_end[n] = cycle;
                            if (trace_windows)
                                $display("TRACE pop window stack %0d index %0d: cycles %0d to %0d, data %0d, contested %0b, freed %0d, refill_ready %b",
                                         word - 1, win_index[n], win_ar[n], cycle, win_r[n], win_contested[n],
                                         freed_count[word - 1], refill_ready);
                            if (win_contested[n])
                                cover_pop_contested++;
                        end
                    end
                end
                if (word >= 5 && word <= 8)
                    bump_durable[word - 5] = value[27:0];
            end
            if (is_stack(wr_addr[number]))
                foreach (push_open[int'(wr_addr[number][32:31])][j])
                    if (push_open[int'(wr_addr[number][32:31])][j] == number) begin
                        push_open[int'(wr_addr[number][32:31])].delete(j);
                        break;
                    end
            wr_id.delete(number);
            wr_addr.delete(number);
            wr_beats.delete(number);
            wr_aw.delete(number);
            wr_first.delete(number);
            wr_data.delete(number);
            wr_durable_top.delete(number);
        end
    endfunction

    function automatic void block_offered(input int channel, input logic [27:0] block);
        if (block == ZERO_BLOCK || block < block_start[channel] || block >= block_end[channel])
            fail($sformatf("D9 (design review M-1): block %07h offered to slice %0d lies outside its range %07h to %07h",
                           block, channel, block_start[channel], block_end[channel]));
        if (!owner.exists(block)) begin
            if (block >= bump_durable[channel])
                fail($sformatf("D9 (design review M-1): bump block %07h offered to slice %0d while the durable bump word is %07h",
                               block, channel, bump_durable[channel]));
            cover_bump++;
        end else if (owner[block] == OWN_FREED) begin
            freed_count[owner_channel[block]]--;
            cover_recycled++;
        end else if (owner[block] == OWN_POPPED) begin
            if (win_end[popped_window[block]] >= cycle)
                fail($sformatf("D9 (design review R4-1): popped block %07h offered to slice %0d before the header word lowering the top over index %0d is durable",
                               block, channel, win_index[popped_window[block]]));
            cover_popped_offered++;
        end else begin
            fail($sformatf("D8/D9 (design review R4-12): block %07h offered to slice %0d while it is %s (one owner)",
                           block, channel, owner_name(owner[block])));
        end
        owner[block] = OWN_REFILL;
        owner_channel[block] = channel;
    endfunction

    // Covers of the directed cases, from the state before this edge's events

    function automatic void covers();
        if (writes_open_end == WRITE_SLOTS) begin
            cover_full_cycles++;
            for (int c = 0; c < 4; c++) begin
                if (walk_pending[c])
                    cover_offered_full[walk_pending_op[c]]++;
                if (free_pending[c])
                    cover_free_full++;
                if (push_wanted[c])
                    cover_push_wanted_full++;
            end
        end
        for (int c = 0; c < 4; c++)
            foreach (win_list[c][j])
                if (win_end[win_list[c][j]] == NEVER && push_wanted[c])
                    win_contested[win_list[c][j]] = 1;
    endfunction

    function automatic void contest(input int channel);
        int delta;
        if (push_wanted[channel] && pop_wanted[channel]) begin
            delta = int'(longint'(pop_rise[channel]) - longint'(push_rise[channel]));
            cover_contest++;
            if (delta < -64)
                delta = -64;
            if (delta > 64)
                delta = 64;
            if (contest_delta.exists(delta))
                contest_delta[delta]++;
            else
                contest_delta[delta] = 1;
        end
    endfunction

    function automatic void wanted();
        for (int c = 0; c < 4; c++) begin
            bit push_now;
            bit pop_now;
            push_now = freed_count[c] > 0 && !refill_ready[c];
            pop_now = fill_request[c] && durable_top[c] != 0;
            if (pop_now && !pop_wanted[c])
                pop_rise[c] = cycle;

            // offset of a refill request from the last record offered
            if (fill_request[c] && !fill_request_q[c] && offer_seen[c] && cycle - offer_cycle[c] < 64) begin
                int offset;
                offset = int'(cycle - offer_cycle[c]);
                if (fill_offset.exists(offset))
                    fill_offset[offset]++;
                else
                    fill_offset[offset] = 1;
            end
            fill_request_q[c] = fill_request[c];
            push_wanted[c] = push_now;
            pop_wanted[c] = pop_now;
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            covers();
            requests_taken();

            // requests before the responses of this edge
            if (arvalid && arready) begin
                read_address[arid].push_back(araddr);
                if (class_of(araddr) == CLASS_ENTRY && entry_write_cycle.exists(araddr[39:3])
                    && cycle - entry_write_cycle[araddr[39:3]] < 200)
                    cover_fetch_after_write++;
                if (is_stack(araddr)) begin
                    contest(int'(araddr[32:31]));
                    pop_issued(int'(araddr[32:31]), araddr[30:3]);
                end
            end
            if (awvalid && awready) begin
                if (is_stack(awaddr))
                    contest(int'(awaddr[32:31]));
                write_address();
            end
            if (wvalid && wready)
                write_beat();
            if (writes_open() > WRITE_SLOTS)
                fail($sformatf("A7 (design review R4-2): %0d writes outstanding", writes_open()));
            if (writes_open() > int'(max_writes))
                max_writes = writes_open();

            if (bvalid && bready)
                write_response();
            // reads of one ID return in order, and every pop is a single beat
            if (rvalid && rready) begin
                if (read_address[rid].size() == 0)
                    fail($sformatf("bench: read data with ID %0d and no read", rid));
                else if (is_stack(read_address[rid][0]))
                    pop_data(rdata[27:0]);
                if (rlast && read_address[rid].size() != 0)
                    void'(read_address[rid].pop_front());
            end
            writes_open_end = writes_open();

            // blocks
            if ($countones(fill_done) > 1)
                fail($sformatf("D8 (one owner): fill_done %b offers one block to several slices", fill_done));
            for (int c = 0; c < 4; c++) begin
                if (fill_done[c])
                    block_offered(c, fill_block);
                if (refill_valid[c] && refill_ready[c]) begin
                    if (!owner.exists(refill_block[c]) || owner[refill_block[c]] != OWN_REFILL)
                        fail($sformatf("bench: slice %0d took block %07h, which was not in its refill register",
                                       c, refill_block[c]));
                    owner[refill_block[c]] = OWN_SLICE;
                end
                // the walker may act on a record from the cycle it is offered
                if (free_pending[c] && !free_offered[c] && !free_no_block[c]) begin
                    if (!owner.exists(free_block[c]) || owner[free_block[c]] != OWN_SLICE)
                        fail($sformatf("bench: slice %0d freed block %07h, which it did not hold", c, free_block[c]));
                    owner[free_block[c]] = OWN_FREED;
                    owner_channel[free_block[c]] = c;
                    freed_count[c]++;
                    push_rise[c] = cycle;
                end
                if (free_pending[c] && !free_offered[c]) begin
                    offer_cycle[c] = cycle;
                    offer_seen[c] = 1;
                end
                if (free_pending[c])
                    free_offered[c] = 1;
                if (free_valid[c] && free_ready[c])
                    free_offered[c] = 0;
            end
            wanted();
        end
    end

    function automatic int offsets_covered();
        int count;
        count = 0;
        for (int d = 0; d <= 40; d++)
            if (fill_offset.exists(d))
                count++;
        return count;
    endfunction

    function automatic void report();
        string deltas;
        string offsets;
        deltas = "";
        foreach (contest_delta[d])
            deltas = {deltas, $sformatf(" %0d:%0d", d, contest_delta[d])};
        $display("COVER entry_writes_matched %0d", cover_entry_writes);
        $display("COVER record_writes_matched %0d", cover_record_writes);
        $display("COVER pushes %0d", cover_pushes);
        $display("COVER pops %0d", cover_pops);
        $display("COVER fetches_within_200_cycles_of_an_entry_write %0d", cover_fetch_after_write);
        $display("COVER raises %0d", cover_raises);
        $display("COVER bump_blocks %0d", cover_bump);
        $display("COVER recycled_blocks %0d", cover_recycled);
        $display("COVER popped_blocks_offered %0d", cover_popped_offered);
        $display("COVER max_writes_outstanding %0d", max_writes);
        $display("COVER r4_1_pops_with_push_waiting %0d", cover_pop_contested);
        $display("COVER r4_1_raises_over_popped_index %0d", cover_raise_popped);
        $display("COVER r4_13_contests %0d", cover_contest);
        $display("COVER r4_13_offsets_0_to_40 %0d", offsets_covered());
        offsets = "";
        foreach (fill_offset[d])
            offsets = {offsets, $sformatf(" %0d:%0d", d, fill_offset[d])};
        $display("COVER r4_13_fill_offsets%s", offsets);
        $display("COVER r4_13_contest_offsets%s", deltas);
        $display("COVER r4_2_full_cycles %0d", cover_full_cycles);
        $display("COVER r4_2_fetch_offered_full %0d", cover_offered_full[0]);
        $display("COVER r4_2_writeback_offered_full %0d", cover_offered_full[1]);
        $display("COVER r4_2_append_offered_full %0d", cover_offered_full[2]);
        $display("COVER r4_2_writethrough_offered_full %0d", cover_offered_full[3]);
        $display("COVER r4_2_record_offered_full %0d", cover_free_full);
        $display("COVER r4_2_push_wanted_full %0d", cover_push_wanted_full);
        $display("COVER r4_2_entry_write_16th %0d", cover_issued_16th[CLASS_ENTRY]);
        $display("COVER r4_2_record_write_16th %0d", cover_issued_16th[CLASS_RECORD]);
        $display("COVER r4_2_stack_write_16th %0d", cover_issued_16th[CLASS_STACK]);
        $display("COVER r4_2_header_write_16th %0d", cover_issued_16th[CLASS_HEADER]);
    endfunction

endmodule
