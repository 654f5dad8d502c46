`timescale 1ns/1ps

module longbill_btb_tb;

    localparam int START_RESET_CYCLES = 6;
    localparam int MAX_PRINTED = 20;
    localparam int LOOKUP_LATENCY = 5;
    localparam int HISTORY_LATENCY = 7;
    localparam int WAIT_LIMIT = 8;
    localparam int WQ_DEPTH = 24;
    localparam int HIGH_WATER = WQ_DEPTH - 4;

    // longest dec_ready low stretch under lookups pinned to one bank. a blocked head holds at
    // most 3 credits against a need of at most 4, so once the lanes in the router stages and
    // the bank input register have landed (3 cycles) and their drop credits are back (1 cycle),
    // the queue holds at least WQ_DEPTH - 3 - 1 = HIGH_WATER entries and drains every cycle.
    // four drains return four credits 2 cycles later, so the head pops within 10 cycles and
    // dec_ready rises in the cycle after
    localparam int READY_LOW_BOUND = 11;

    typedef struct packed {
        logic [31:0] not_before;
        logic [31:0] id;
        logic [46:0] pc;
        logic [1:0]  expect_hit;
        logic        check_way;
        logic        way;
        logic        check_data;
        logic [2:0]  kind;
        logic [46:0] target;
    } lookup_item_t;

    typedef struct packed {
        logic [31:0]  not_before;
        logic [31:0]  id;
        logic [3:0]   lane_valid;
        logic [187:0] pc;
        logic [187:0] target;
        logic [11:0]  kind;
        logic [3:0]   dir;
        logic [3:0]   pred;
        logic [5:0]   tag;
    } group_item_t;

    typedef struct packed {
        logic [31:0]  not_before;
        logic [31:0]  id;
        logic [5:0]   tag;
        logic [255:0] data;
        logic [3:0]   bits;
        logic [2:0]   count;
        logic         restart;
        logic         answer;
    } ckpt_item_t;

    typedef struct packed {
        logic [31:0] cycle;
        logic        fix;
        logic [8:0]  position;
        logic        dir;
    } flush_item_t;

    typedef struct packed {
        logic [31:0]  cycle;
        lookup_item_t item;
    } pending_lookup_t;

    typedef struct packed {
        logic [31:0] cycle;
        logic [31:0] id;
        logic [5:0]  tag;
        logic [3:0]  bits;
        logic [2:0]  count;
    } pending_history_t;

    typedef struct packed {
        logic        hit;
        logic        way;
        logic [2:0]  kind;
        logic [1:0]  hyst;
        logic [46:0] target;
    } lookup_result_t;

    localparam logic [1:0] EXPECT_NONE = 2'd0;
    localparam logic [1:0] EXPECT_HIT = 2'd1;
    localparam logic [1:0] EXPECT_MISS = 2'd2;

    // clock
    real  period_ns;
    logic clk;
    int   cycle;

    // design inputs
    logic         lkp_req_valid;
    logic [47:1]  lkp_req_pc;
    logic         ckpt_wr_valid;
    logic [5:0]   ckpt_wr_tag;
    logic [255:0] ckpt_wr_data;
    logic [3:0]   ckpt_wr_bits;
    logic [2:0]   ckpt_wr_count;
    logic         ckpt_wr_restart;
    logic         dec_valid;
    logic [3:0]   dec_lane_valid;
    logic [187:0] dec_pc;
    logic [187:0] dec_target;
    logic [11:0]  dec_type;
    logic [3:0]   dec_dir;
    logic [3:0]   dec_pred;
    logic [5:0]   dec_tag;
    logic         be_flush_valid;
    logic         be_flush_fix;
    logic [8:0]   be_flush_pos;
    logic         be_flush_dir;
    logic         rst_n;
    logic         scan_en;
    logic [35:0]  scan_in;

    // design outputs
    wire          lkp_req_ready;
    wire          lkp_rsp_valid;
    wire          lkp_rsp_hit;
    wire          lkp_rsp_way;
    wire [2:0]    lkp_rsp_type;
    wire [1:0]    lkp_rsp_hyst;
    wire [47:1]   lkp_rsp_target;
    wire          ckpt_wr_ready;
    wire          hist_valid;
    wire [5:0]    hist_tag;
    wire [255:0]  hist_data;
    wire [3:0]    hist_bits;
    wire [2:0]    hist_count;
    wire          dec_ready;
    wire [35:0]   scan_out;

    // model outputs
    wire          model_lkp_req_ready;
    wire          model_lkp_rsp_valid;
    wire          model_lkp_rsp_hit;
    wire          model_lkp_rsp_way;
    wire [2:0]    model_lkp_rsp_type;
    wire [1:0]    model_lkp_rsp_hyst;
    wire [47:1]   model_lkp_rsp_target;
    wire          model_ckpt_wr_ready;
    wire          model_hist_valid;
    wire [5:0]    model_hist_tag;
    wire [255:0]  model_hist_data;
    wire [3:0]    model_hist_bits;
    wire [2:0]    model_hist_count;
    wire          model_dec_ready;
    wire [35:0]   model_scan_out;

    longbill_btb dut (
        .clk            (clk),
        .lkp_req_valid  (lkp_req_valid),
        .lkp_req_pc     (lkp_req_pc),
        .lkp_req_ready  (lkp_req_ready),
        .lkp_rsp_valid  (lkp_rsp_valid),
        .lkp_rsp_hit    (lkp_rsp_hit),
        .lkp_rsp_way    (lkp_rsp_way),
        .lkp_rsp_type   (lkp_rsp_type),
        .lkp_rsp_hyst   (lkp_rsp_hyst),
        .lkp_rsp_target (lkp_rsp_target),
        .ckpt_wr_valid  (ckpt_wr_valid),
        .ckpt_wr_tag    (ckpt_wr_tag),
        .ckpt_wr_data   (ckpt_wr_data),
        .ckpt_wr_bits   (ckpt_wr_bits),
        .ckpt_wr_count  (ckpt_wr_count),
        .ckpt_wr_restart(ckpt_wr_restart),
        .ckpt_wr_ready  (ckpt_wr_ready),
        .hist_valid     (hist_valid),
        .hist_tag       (hist_tag),
        .hist_data      (hist_data),
        .hist_bits      (hist_bits),
        .hist_count     (hist_count),
        .dec_valid      (dec_valid),
        .dec_lane_valid (dec_lane_valid),
        .dec_pc         (dec_pc),
        .dec_target     (dec_target),
        .dec_type       (dec_type),
        .dec_dir        (dec_dir),
        .dec_pred       (dec_pred),
        .dec_tag        (dec_tag),
        .dec_ready      (dec_ready),
        .be_flush_valid (be_flush_valid),
        .be_flush_fix   (be_flush_fix),
        .be_flush_pos   (be_flush_pos),
        .be_flush_dir   (be_flush_dir),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    btb_model model (
        .clk            (clk),
        .lkp_req_valid  (lkp_req_valid),
        .lkp_req_pc     (lkp_req_pc),
        .lkp_req_ready  (model_lkp_req_ready),
        .lkp_rsp_valid  (model_lkp_rsp_valid),
        .lkp_rsp_hit    (model_lkp_rsp_hit),
        .lkp_rsp_way    (model_lkp_rsp_way),
        .lkp_rsp_type   (model_lkp_rsp_type),
        .lkp_rsp_hyst   (model_lkp_rsp_hyst),
        .lkp_rsp_target (model_lkp_rsp_target),
        .ckpt_wr_valid  (ckpt_wr_valid),
        .ckpt_wr_tag    (ckpt_wr_tag),
        .ckpt_wr_data   (ckpt_wr_data),
        .ckpt_wr_bits   (ckpt_wr_bits),
        .ckpt_wr_count  (ckpt_wr_count),
        .ckpt_wr_restart(ckpt_wr_restart),
        .ckpt_wr_ready  (model_ckpt_wr_ready),
        .hist_valid     (model_hist_valid),
        .hist_tag       (model_hist_tag),
        .hist_data      (model_hist_data),
        .hist_bits      (model_hist_bits),
        .hist_count     (model_hist_count),
        .dec_valid      (dec_valid),
        .dec_lane_valid (dec_lane_valid),
        .dec_pc         (dec_pc),
        .dec_target     (dec_target),
        .dec_type       (dec_type),
        .dec_dir        (dec_dir),
        .dec_pred       (dec_pred),
        .dec_tag        (dec_tag),
        .dec_ready      (model_dec_ready),
        .be_flush_valid (be_flush_valid),
        .be_flush_fix   (be_flush_fix),
        .be_flush_pos   (be_flush_pos),
        .be_flush_dir   (be_flush_dir),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (model_scan_out)
    );

    // verdict counters
    int errors;
    int printed_errors;
    int mismatches;
    int watchdog_cycles;
    int trace_from;
    int trace_to;
    string test_name;

    // channels
    lookup_item_t lookup_queue [$];
    group_item_t  group_queue [$];
    ckpt_item_t   ckpt_queue [$];
    flush_item_t  flush_queue [$];
    int           lookup_offer_pct;
    int           group_offer_pct;
    int           ckpt_offer_pct;
    int           flush_pct;
    bit           junk;
    int           next_id;

    // reset plan
    int reset_start [$];
    int reset_length [$];

    // tracking of accepted transfers
    pending_lookup_t  lookups_pending [$];
    pending_history_t histories_pending [$];
    int               lookup_accept_cycle [int];
    int               group_accept_cycle [int];
    int               ckpt_accept_cycle [int];
    lookup_result_t   lookup_result [int];
    logic [255:0]     history_result [int];
    int               history_cycle [int];
    bit               tag_defined [64];
    bit               restart_pending;
    bit               chain_valid;
    logic [5:0]       chain_tag;
    logic [8:0]       chain_pointer;
    logic [8:0]       checkpoint_pointer [64];
    int               rebuild_cycle;
    int               flush_cycle;
    logic [21:0]      bench_key;

    // statistics
    int total_lookups;
    int total_lookup_hits;
    int total_allocs;
    int total_allocs_unpinned;
    int total_groups;
    int total_hist_branches;
    int total_histories;
    int stat_bank;
    int ready_low_run;
    int ready_low_max;
    int ready_low_cycles;

    // lookups that keep one bank busy whenever no other lookup waits
    int          background_bank;
    bit          background_miss;

    // random traffic profile
    bit          random_mode;
    int          lookup_rate;
    int          group_rate;
    int          ckpt_rate;
    int          answer_pct;
    int          switch_pct;
    int          answer_latency;
    int          lane_pct;
    int          taken_pct;
    int          config_pct;
    int          reuse_pct;
    int          pin_bank;
    int          enable_restore;
    logic [5:0]  block_tag;
    logic [46:0] pool_pc [1024];
    logic [46:0] pool_target [1024];
    logic [2:0]  pool_kind [1024];
    int          pool_size;
    logic [46:0] recent_taken [64];
    int          recent_taken_count;

    // stimulus, checks and tests
    class Bench;


        function automatic bit chance(int percent);
            return int'($urandom % 100) < percent;
        endfunction

        function automatic logic [46:0] random47();
            return 47'({$urandom, $urandom});
        endfunction

        function automatic logic [255:0] random256();
            return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        endfunction

        function automatic logic [9:0] index_of(logic [47:1] pc, logic [21:0] hash_key);
            return pc[10:1] ^ pc[20:11] ^ hash_key[9:0];
        endfunction

        function automatic logic [11:0] tag_of(logic [47:1] pc, logic [21:0] hash_key);
            return pc[32:21] ^ pc[44:33] ^ hash_key[21:10];
        endfunction

        function automatic int bank_of(logic [47:1] pc, logic [21:0] hash_key);
            logic [9:0] index;
            index = index_of(pc, hash_key);
            return int'(index[1:0]);
        endfunction

        // a pc that lands on one bank, set and partial tag, with every free bit random
        function automatic logic [46:0] pc_for(logic [21:0] hash_key, int bank, int set, logic [11:0] tag);
            logic [47:1] pc;
            pc = random47();
            pc[10:1] = {8'(set), 2'(bank)} ^ pc[20:11] ^ hash_key[9:0];
            pc[32:21] = tag ^ pc[44:33] ^ hash_key[21:10];
            return pc;
        endfunction

        function automatic logic [1:0] hysteresis(logic [2:0] kind);
            if (kind == 3'd0)
                return 2'b01;
            if (kind == 3'd1 || kind == 3'd2)
                return 2'b11;
            return 2'b10;
        endfunction

        function automatic logic path_bit(logic [47:1] pc);
            return ^pc[8:1];
        endfunction

        function automatic logic [255:0] checkpoint_with(logic [8:0] pointer, logic [14:0] path);
            logic [255:0] data;
            data = random256();
            data[255:247] = pointer;
            data[246:232] = path;
            return data;
        endfunction

        function automatic group_item_t new_group(logic [5:0] tag);
            group_item_t group;
            group.not_before = '0;
            group.id = '0;
            group.lane_valid = '0;
            group.pc = 188'({random256()});
            group.target = 188'({random256()});
            group.kind = 12'($urandom);
            group.dir = 4'($urandom);
            group.pred = '0;
            group.tag = tag;
            return group;
        endfunction

        function automatic group_item_t with_lane(group_item_t group, int lane, logic [46:0] pc, logic [46:0] target,
                                                  logic [2:0] kind, logic dir);
            group.lane_valid[lane] = 1'b1;
            group.pc[47*lane +: 47] = pc;
            group.target[47*lane +: 47] = target;
            group.kind[3*lane +: 3] = kind;
            group.dir[lane] = dir;
            return group;
        endfunction

        function automatic group_item_t config_packet(logic write_key, logic [21:0] new_key, logic write_enable,
                                                      logic enable_value, logic flush);
            group_item_t group;
            group = new_group(6'($urandom));
            group.lane_valid[0] = 1'b1;
            group.kind[2:0] = 3'b111;
            group.pc[21:0] = new_key;
            group.target[3:0] = {flush, enable_value, write_enable, write_key};
            return group;
        endfunction

        function automatic logic is_config(group_item_t group);
            return group.lane_valid[0] && group.kind[2:0] == 3'b111;
        endfunction

        function automatic int push_group(group_item_t group, int not_before);
            group.not_before = not_before;
            group.id = next_id;
            next_id++;
            group_queue.push_back(group);
            return int'(group.id);
        endfunction

        function automatic lookup_item_t lookup_of(logic [46:0] pc);
            lookup_item_t item;
            item = '0;
            item.pc = pc;
            return item;
        endfunction

        function automatic lookup_item_t lookup_hit(logic [46:0] pc, logic [46:0] target, logic [2:0] kind);
            lookup_item_t item;
            item = lookup_of(pc);
            item.expect_hit = EXPECT_HIT;
            item.check_data = 1'b1;
            item.target = target;
            item.kind = kind;
            return item;
        endfunction

        function automatic lookup_item_t lookup_hit_way(logic [46:0] pc, logic way);
            lookup_item_t item;
            item = lookup_of(pc);
            item.expect_hit = EXPECT_HIT;
            item.check_way = 1'b1;
            item.way = way;
            return item;
        endfunction

        function automatic lookup_item_t lookup_miss(logic [46:0] pc);
            lookup_item_t item;
            item = lookup_of(pc);
            item.expect_hit = EXPECT_MISS;
            return item;
        endfunction

        function automatic int push_lookup(lookup_item_t item, int not_before);
            item.not_before = not_before;
            item.id = next_id;
            next_id++;
            lookup_queue.push_back(item);
            return int'(item.id);
        endfunction

        function automatic int push_ckpt(logic [5:0] tag, logic [255:0] data, logic [3:0] bits, logic [2:0] count, int not_before,
                                         logic restart = 1'b1);
            ckpt_item_t item;
            item.not_before = not_before;
            item.id = next_id;
            item.tag = tag;
            item.data = data;
            item.bits = bits;
            item.count = count;
            item.restart = restart;
            item.answer = 1'b0;
            next_id++;
            ckpt_queue.push_back(item);
            return int'(item.id);
        endfunction

        function automatic void push_flush(int at, logic fix, logic [8:0] position, logic dir);
            flush_item_t item;
            item.cycle = at;
            item.fix = fix;
            item.position = position;
            item.dir = dir;
            flush_queue.push_back(item);
        endfunction

        function automatic void pulse_reset(int start, int length);
            reset_start.push_back(start);
            reset_length.push_back(length);
        endfunction

        function automatic logic reset_driven(int at);
            if (at < START_RESET_CYCLES)
                return 1'b0;
            foreach (reset_start[pulse])
                if (at >= reset_start[pulse] && at < reset_start[pulse] + reset_length[pulse])
                    return 1'b0;
            return 1'b1;
        endfunction

        // the unit is in reset during c when rst_n was low at the edge ending c-3
        function automatic logic unit_in_reset(int at);
            if (at < 3)
                return 1'b1;
            return !reset_driven(at - 3);
        endfunction

        function automatic void fail(string message);
            errors++;
            if (printed_errors < MAX_PRINTED) begin
                $display("ERROR cycle %0d: %s", cycle, message);
                printed_errors++;
            end
        endfunction

        // model comparison

        function automatic void compare_port(string name, logic [255:0] design_value, logic [255:0] model_value);
            if (design_value !== model_value) begin
                mismatches++;
                if (mismatches <= MAX_PRINTED)
                    $display("MISMATCH cycle %0d port %s design %0h model %0h", cycle, name, design_value, model_value);
            end
        endfunction

        function automatic void compare_outputs();
            compare_port("lkp_req_ready", 256'(lkp_req_ready), 256'(model_lkp_req_ready));
            compare_port("lkp_rsp_valid", 256'(lkp_rsp_valid), 256'(model_lkp_rsp_valid));
            compare_port("lkp_rsp_hit", 256'(lkp_rsp_hit), 256'(model_lkp_rsp_hit));
            compare_port("lkp_rsp_way", 256'(lkp_rsp_way), 256'(model_lkp_rsp_way));
            compare_port("lkp_rsp_type", 256'(lkp_rsp_type), 256'(model_lkp_rsp_type));
            compare_port("lkp_rsp_hyst", 256'(lkp_rsp_hyst), 256'(model_lkp_rsp_hyst));
            compare_port("lkp_rsp_target", 256'(lkp_rsp_target), 256'(model_lkp_rsp_target));
            compare_port("ckpt_wr_ready", 256'(ckpt_wr_ready), 256'(model_ckpt_wr_ready));
            compare_port("hist_valid", 256'(hist_valid), 256'(model_hist_valid));
            compare_port("hist_tag", 256'(hist_tag), 256'(model_hist_tag));
            compare_port("hist_data", hist_data, model_hist_data);
            compare_port("hist_bits", 256'(hist_bits), 256'(model_hist_bits));
            compare_port("hist_count", 256'(hist_count), 256'(model_hist_count));
            compare_port("dec_ready", 256'(dec_ready), 256'(model_dec_ready));
        endfunction

        // checks that stand apart from the model

        function automatic void check_lookup_response(lookup_item_t item);
            lookup_result_t result;
            result.hit = lkp_rsp_hit;
            result.way = lkp_rsp_way;
            result.kind = lkp_rsp_type;
            result.hyst = lkp_rsp_hyst;
            result.target = lkp_rsp_target;
            lookup_result[int'(item.id)] = result;
            if (lkp_rsp_hit)
                total_lookup_hits++;
            if (item.expect_hit == EXPECT_HIT && !lkp_rsp_hit)
                fail($sformatf("lookup %0d of pc %0h missed, a hit was expected", item.id, {item.pc, 1'b0}));
            if (item.expect_hit == EXPECT_MISS && lkp_rsp_hit)
                fail($sformatf("lookup %0d of pc %0h hit way %0d, a miss was expected", item.id, {item.pc, 1'b0}, lkp_rsp_way));
            if (lkp_rsp_hit && item.check_way && lkp_rsp_way != item.way)
                fail($sformatf("lookup %0d of pc %0h hit way %0d, way %0d was expected", item.id, {item.pc, 1'b0}, lkp_rsp_way, item.way));
            if (lkp_rsp_hit && item.check_data &&
                (lkp_rsp_target != item.target || lkp_rsp_type != item.kind || lkp_rsp_hyst != hysteresis(item.kind)))
                fail($sformatf("lookup %0d of pc %0h returned target %0h type %0d hyst %0d, expected %0h %0d %0d", item.id,
                               {item.pc, 1'b0}, {lkp_rsp_target, 1'b0}, lkp_rsp_type, lkp_rsp_hyst, {item.target, 1'b0},
                               item.kind, hysteresis(item.kind)));
        endfunction

        function automatic void check_outputs();
            logic in_reset;
            logic first_after;
            in_reset = unit_in_reset(cycle);
            first_after = !in_reset && unit_in_reset(cycle - 1);

            // ready pins around reset
            if (in_reset || first_after) begin
                if (lkp_req_ready || ckpt_wr_ready || dec_ready)
                    fail($sformatf("ready high in reset or the first cycle after (lookup %0d ckpt %0d dec %0d)",
                                   lkp_req_ready, ckpt_wr_ready, dec_ready));
            end else begin
                if (!lkp_req_ready)
                    fail("lkp_req_ready low out of reset");
                if (!ckpt_wr_ready)
                    fail("ckpt_wr_ready low out of reset");
            end

            // nothing accepted before a reset comes out after it, and the key returns to 0
            if (in_reset) begin
                lookups_pending.delete();
                histories_pending.delete();
                bench_key = '0;
                restart_pending = 1'b0;
                chain_valid = 1'b0;
                rebuild_cycle = -HISTORY_LATENCY - 2;
                flush_cycle = -HISTORY_LATENCY - 2;
                foreach (tag_defined[tag])
                    tag_defined[tag] = 1'b0;
            end

            // idle data
            if (!lkp_rsp_valid && (lkp_rsp_hit || lkp_rsp_way || lkp_rsp_type != 0 || lkp_rsp_hyst != 0 || lkp_rsp_target != 0))
                fail("lookup response data not zero while lkp_rsp_valid is low");
            if (lkp_rsp_valid && !lkp_rsp_hit && (lkp_rsp_way || lkp_rsp_type != 0 || lkp_rsp_hyst != 0 || lkp_rsp_target != 0))
                fail("miss response with data not zero");
            if (!hist_valid && (hist_tag != 0 || hist_data != 0 || hist_bits != 0 || hist_count != 0))
                fail("history data not zero while hist_valid is low");

            // lookup latency, exactly one response each
            while (lookups_pending.size() > 0 && int'(lookups_pending[0].cycle) < cycle - LOOKUP_LATENCY) begin
                fail($sformatf("lookup accepted in cycle %0d got no response", lookups_pending[0].cycle));
                void'(lookups_pending.pop_front());
            end
            if (lkp_rsp_valid) begin
                if (lookups_pending.size() == 0 || int'(lookups_pending[0].cycle) != cycle - LOOKUP_LATENCY) begin
                    fail("lookup response with no lookup accepted five cycles before");
                end else begin
                    check_lookup_response(lookups_pending[0].item);
                    void'(lookups_pending.pop_front());
                end
            end else if (lookups_pending.size() > 0 && int'(lookups_pending[0].cycle) == cycle - LOOKUP_LATENCY) begin
                fail($sformatf("lookup accepted in cycle %0d got no response", lookups_pending[0].cycle));
                void'(lookups_pending.pop_front());
            end

            // history latency, tag, count and bits
            while (histories_pending.size() > 0 && int'(histories_pending[0].cycle) < cycle - HISTORY_LATENCY) begin
                fail($sformatf("group accepted in cycle %0d got no history", histories_pending[0].cycle));
                void'(histories_pending.pop_front());
            end
            if (hist_valid) begin
                total_hist_branches += int'(hist_count);
                total_histories++;
                if (histories_pending.size() == 0 || int'(histories_pending[0].cycle) != cycle - HISTORY_LATENCY) begin
                    fail("history output with no branch group accepted seven cycles before");
                end else begin
                    pending_history_t expected;
                    expected = histories_pending.pop_front();
                    if (hist_tag != expected.tag || hist_count != expected.count || hist_bits != expected.bits)
                        fail($sformatf("history of group %0d: tag %0d count %0d bits %b, expected %0d %0d %b", expected.id,
                                       hist_tag, hist_count, hist_bits, expected.tag, expected.count, expected.bits));
                    history_result[int'(expected.id)] = hist_data;
                    history_cycle[int'(expected.id)] = cycle;
                end
            end else if (histories_pending.size() > 0 && int'(histories_pending[0].cycle) == cycle - HISTORY_LATENCY) begin
                fail($sformatf("group accepted in cycle %0d got no history", histories_pending[0].cycle));
                void'(histories_pending.pop_front());
            end

            // dec_ready low stretches
            if (!in_reset && !first_after && !dec_ready) begin
                ready_low_run++;
                ready_low_cycles++;
                if (ready_low_run > ready_low_max)
                    ready_low_max = ready_low_run;
            end else begin
                ready_low_run = 0;
            end
        endfunction

        // random traffic

        function automatic logic [5:0] defined_tag();
            logic [5:0] tag;
            for (int attempt = 0; attempt < 64; attempt++) begin
                tag = 6'($urandom);
                if (tag_defined[tag])
                    return tag;
            end
            return 6'd0;
        endfunction

        function automatic int pool_pick_bank(int bank);
            for (int attempt = 0; attempt < 8; attempt++) begin
                int slot;
                slot = int'($urandom % 1024) % (pool_size > 0 ? pool_size : 1);
                if (pool_size > 0 && bank_of(pool_pc[slot], bench_key) == bank)
                    return slot;
            end
            return -1;
        endfunction

        function automatic logic [46:0] random_lookup_pc();
            if (pin_bank >= 0 && chance(90)) begin
                int slot;
                slot = pool_pick_bank(pin_bank);
                if (slot >= 0 && chance(70))
                    return pool_pc[slot];
                return pc_for(bench_key, pin_bank, int'($urandom % 256), 12'($urandom));
            end
            if (recent_taken_count > 0 && chance(50))
                return recent_taken[int'($urandom % 64) % (recent_taken_count < 64 ? recent_taken_count : 64)];
            if (pool_size > 0 && chance(50))
                return pool_pc[int'($urandom % 1024) % pool_size];
            return random47();
        endfunction

        function automatic int new_pool_entry();
            int slot;
            logic [46:0] pc;
            if (pin_bank >= 0 && chance(50))
                pc = pc_for(bench_key, pin_bank, int'($urandom % 256), 12'($urandom));
            else
                pc = random47();
            slot = pool_size < 1024 ? pool_size : int'($urandom % 1024);
            if (pool_size < 1024)
                pool_size++;
            pool_pc[slot] = pc;
            pool_target[slot] = random47();
            pool_kind[slot] = 3'($urandom % 7);
            return slot;
        endfunction

        function automatic group_item_t random_config();
            int choice;
            choice = int'($urandom % 100);
            if (choice < 30)
                return config_packet(1'b0, 22'($urandom), 1'b0, 1'($urandom), 1'b1);
            if (choice < 50)
                return config_packet(1'b1, chance(40) ? 22'd0 : 22'($urandom), 1'b0, 1'($urandom), 1'($urandom));
            if (choice < 65) begin
                enable_restore = 2 + int'($urandom % 12);
                return config_packet(1'b0, 22'($urandom), 1'b1, 1'b0, chance(20));
            end
            if (choice < 80)
                return config_packet(1'($urandom), 22'($urandom), 1'b1, 1'b1, 1'($urandom));
            if (choice < 90)
                return config_packet(1'b0, 22'($urandom), 1'b0, 1'($urandom), 1'b0);
            return config_packet(1'b0, 22'($urandom), 1'b1, 1'b1, 1'b0);
        endfunction

        function automatic group_item_t random_group();
            group_item_t group;
            if (enable_restore == 0) begin
                enable_restore = -1;
                return config_packet(1'b0, 22'($urandom), 1'b1, 1'b1, 1'b0);
            end
            if (enable_restore > 0)
                enable_restore--;
            if (chance(config_pct)) begin
                group = random_config();
                for (int lane = 1; lane < 4; lane++)
                    if (chance(50))
                        group = with_lane(group, lane, pool_size > 0 ? pool_pc[int'($urandom % 1024) % pool_size] : random47(),
                                          random47(), 3'($urandom % 7), 1'b1);
                return group;
            end
            // a new block mostly follows a marked checkpoint write, as after a fetch restart
            if (chance(switch_pct)) begin
                block_tag = defined_tag();
                if (ckpt_queue.size() < 2 && chance(60))
                    void'(push_ckpt(block_tag, random256(), 4'($urandom), 3'($urandom), 0));
            end
            group = new_group(block_tag);
            for (int lane = 0; lane < 4; lane++) begin
                if (chance(lane_pct)) begin
                    int slot;
                    logic [2:0] kind;
                    slot = (pool_size > 0 && chance(reuse_pct)) ? int'($urandom % 1024) % pool_size : new_pool_entry();
                    kind = chance(5) ? 3'b111 : pool_kind[slot];
                    if (lane == 0 && kind == 3'b111)
                        kind = pool_kind[slot];
                    group = with_lane(group, lane, pool_pc[slot], chance(10) ? random47() : pool_target[slot], kind, chance(taken_pct));
                    group.pred[lane] = chance(15);
                    if (group.dir[lane] && !group.pred[lane]) begin
                        recent_taken[recent_taken_count % 64] = pool_pc[slot];
                        recent_taken_count++;
                    end
                end
            end
            return group;
        endfunction

        function automatic void generate_random();
            if (lookup_queue.size() < 2 && chance(lookup_rate))
                void'(push_lookup(lookup_of(random_lookup_pc()), 0));
            if (group_queue.size() < 2 && chance(group_rate))
                void'(push_group(random_group(), 0));
            if (ckpt_queue.size() < 2 && chance(ckpt_rate))
                void'(push_ckpt(6'($urandom), random256(), 4'($urandom), 3'($urandom), 0, chance(60)));
        endfunction

        // fetch restarts from a history or from a back-end redirect, and the next groups are of a new block
        function automatic void restart_fetch(logic [255:0] data);
            ckpt_item_t item;
            block_tag = defined_tag();
            item.not_before = cycle + 1 + ($urandom % answer_latency);
            item.id = next_id;
            item.tag = block_tag;
            item.data = data;
            item.bits = 4'($urandom);
            item.count = 3'($urandom);
            item.restart = 1'b1;
            item.answer = 1'b1;
            next_id++;
            ckpt_queue.push_back(item);
        endfunction

        // drive one cycle, and record what the design accepts

        function automatic void drive();
            logic offer;

            rst_n = reset_driven(cycle);
            scan_en = 1'b0;
            scan_in = '0;
            if (random_mode)
                generate_random();
            if (background_bank >= 0 && lookup_queue.size() == 0) begin
                lookup_item_t item;
                item = lookup_of(pc_for(bench_key, background_bank, int'($urandom % 256), {4'hf, 8'($urandom)}));
                if (background_miss)
                    item.expect_hit = EXPECT_MISS;
                void'(push_lookup(item, 0));
            end

            // lookup
            offer = lookup_queue.size() > 0 && int'(lookup_queue[0].not_before) <= cycle && chance(lookup_offer_pct);
            lkp_req_valid = offer;
            lkp_req_pc = offer ? lookup_queue[0].pc : junk ? random47() : '0;
            if (offer && lkp_req_ready) begin
                pending_lookup_t pending;
                pending.cycle = cycle;
                pending.item = lookup_queue.pop_front();
                lookups_pending.push_back(pending);
                lookup_accept_cycle[int'(pending.item.id)] = cycle;
                total_lookups++;
            end

            // decode group
            offer = group_queue.size() > 0 && int'(group_queue[0].not_before) <= cycle && chance(group_offer_pct);
            dec_valid = offer;
            if (offer) begin
                dec_lane_valid = group_queue[0].lane_valid;
                dec_pc = group_queue[0].pc;
                dec_target = group_queue[0].target;
                dec_type = group_queue[0].kind;
                dec_dir = group_queue[0].dir;
                dec_pred = group_queue[0].pred;
                dec_tag = group_queue[0].tag;
            end else if (junk) begin
                dec_lane_valid = 4'($urandom);
                dec_pc = 188'(random256());
                dec_target = 188'(random256());
                dec_type = 12'($urandom);
                dec_dir = 4'($urandom);
                dec_pred = 4'($urandom);
                dec_tag = 6'($urandom);
            end else begin
                dec_lane_valid = '0;
                dec_pc = '0;
                dec_target = '0;
                dec_type = '0;
                dec_dir = '0;
                dec_pred = '0;
                dec_tag = '0;
            end
            if (offer && dec_ready) begin
                group_item_t group;
                group = group_queue.pop_front();
                group_accept_cycle[int'(group.id)] = cycle;
                total_groups++;
                if (is_config(group)) begin
                    if (group.target[0])
                        bench_key = group.pc[21:0];
                end else begin
                    pending_history_t pending;
                    int count;
                    pending.cycle = cycle;
                    pending.id = group.id;
                    pending.tag = group.tag;
                    pending.bits = '0;
                    count = 0;
                    for (int lane = 0; lane < 4; lane++) begin
                        if (group.lane_valid[lane] && group.kind[3*lane +: 3] != 3'b111) begin
                            pending.bits[count] = group.dir[lane];
                            count++;
                            if (group.dir[lane] && !group.pred[lane]) begin
                                total_allocs++;
                                if (bank_of(group.pc[47*lane +: 47], bench_key) != stat_bank)
                                    total_allocs_unpinned++;
                            end
                        end
                    end
                    pending.count = 3'(count);

                    // while a restart is pending only the held block is rebuilt
                    if (!restart_pending || (chain_valid && chain_tag == group.tag)) begin
                        histories_pending.push_back(pending);
                        if (!(chain_valid && chain_tag == group.tag))
                            chain_pointer = checkpoint_pointer[group.tag];
                        chain_pointer += 9'(count);
                        restart_pending = 1'b1;
                        chain_valid = 1'b1;
                        chain_tag = group.tag;
                        rebuild_cycle = cycle;
                    end
                end
            end

            // checkpoint write
            offer = ckpt_queue.size() > 0 && int'(ckpt_queue[0].not_before) <= cycle && chance(ckpt_offer_pct);
            ckpt_wr_valid = offer;
            if (offer) begin
                ckpt_wr_tag = ckpt_queue[0].tag;
                ckpt_wr_data = ckpt_queue[0].data;
                ckpt_wr_bits = ckpt_queue[0].bits;
                ckpt_wr_count = ckpt_queue[0].count;
                ckpt_wr_restart = ckpt_queue[0].restart;
            end else begin
                ckpt_wr_tag = junk ? 6'($urandom) : '0;
                ckpt_wr_data = junk ? random256() : '0;
                ckpt_wr_bits = junk ? 4'($urandom) : '0;
                ckpt_wr_count = junk ? 3'($urandom) : '0;
                ckpt_wr_restart = junk ? 1'($urandom) : '0;
            end
            if (offer && ckpt_wr_ready) begin
                ckpt_item_t item;
                logic       superseded;
                item = ckpt_queue.pop_front();
                ckpt_accept_cycle[int'(item.id)] = cycle;
                superseded = restart_pending && (rebuild_cycle >= cycle - HISTORY_LATENCY ||
                                                 (chain_valid && item.data[255:247] != chain_pointer));
                if (item.restart ? !superseded : !restart_pending) begin
                    tag_defined[item.tag] = 1'b1;
                    checkpoint_pointer[item.tag] = item.data[255:247];
                    restart_pending = 1'b0;
                    if (chain_valid && chain_tag == item.tag)
                        chain_valid = 1'b0;
                end
            end

            // back-end flush, with a corrected bit now and then
            be_flush_valid = chance(flush_pct);
            be_flush_fix = be_flush_valid ? chance(50) : junk && chance(50);
            be_flush_pos = be_flush_fix || junk ? 9'($urandom) : '0;
            be_flush_dir = be_flush_fix || junk ? 1'($urandom) : '0;
            while (flush_queue.size() > 0 && int'(flush_queue[0].cycle) < cycle)
                void'(flush_queue.pop_front());
            if (flush_queue.size() > 0 && int'(flush_queue[0].cycle) == cycle) begin
                be_flush_valid = 1'b1;
                be_flush_fix = flush_queue[0].fix;
                be_flush_pos = flush_queue[0].position;
                be_flush_dir = flush_queue[0].dir;
            end
            if (be_flush_valid && !unit_in_reset(cycle)) begin
                restart_pending = 1'b1;
                chain_valid = 1'b0;
                rebuild_cycle = -HISTORY_LATENCY - 2;
                flush_cycle = cycle;
            end

            // fetch drops its answers at the flush's redirect, and ignores the histories of squashed groups
            if (flush_cycle == cycle)
                for (int slot = ckpt_queue.size() - 1; slot >= 0; slot--)
                    if (ckpt_queue[slot].answer)
                        ckpt_queue.delete(slot);
            if (random_mode && flush_cycle == cycle && chance(answer_pct))
                restart_fetch(random256());
            else if (random_mode && hist_valid && flush_cycle < cycle - HISTORY_LATENCY && chance(answer_pct))
                restart_fetch(hist_data);
        endfunction

        task automatic tick();
            @(cycle_done);
        endtask

        task automatic run(int cycles);
            repeat (cycles)
                tick();
        endtask

        task automatic run_to(int at);
            while (cycle < at)
                tick();
        endtask

        task automatic run_until_idle(int extra);
            while (lookup_queue.size() > 0 || group_queue.size() > 0 || ckpt_queue.size() > 0)
                tick();
            run(extra);
        endtask

        task automatic start_up();
            run_to(START_RESET_CYCLES + 4);
        endtask

        // a pending restart would drop every write, so fetch is redirected first
        task automatic write_all_checkpoints();
            if (restart_pending)
                push_flush(cycle + 1, 1'b0, 9'd0, 1'b0);
            for (int tag = 0; tag < 64; tag++)
                void'(push_ckpt(6'(tag), random256(), 4'($urandom), 3'($urandom), cycle + 2));
            while (ckpt_queue.size() > 0)
                tick();
        endtask

        task automatic expect_true(logic condition, string message);
            if (!condition)
                fail(message);
        endtask

        function automatic logic [8:0] pointer_of(int id);
            if (!history_result.exists(id)) begin
                fail($sformatf("group %0d has no history", id));
                return '0;
            end
            return history_result[id][255:247];
        endfunction

        function automatic logic [14:0] path_of(int id);
            if (!history_result.exists(id))
                return '0;
            return history_result[id][246:232];
        endfunction

        // table 0 (length 5) folds the five newest buffer bits, newest in bit 0, into each of its folds
        function automatic void expect_table0(int id, logic [4:0] newest, string what);
            logic [255:0] data;
            if (!history_result.exists(id)) begin
                fail($sformatf("%s: group %0d has no history", what, id));
                return;
            end
            data = history_result[id];
            if (data[9:0] != 10'(newest) || data[19:10] != 10'(newest) || data[28:20] != 9'(newest))
                fail($sformatf("%s: group %0d, history in cycle %0d, table 0 folds %03h %03h %03h, expected %03h each", what, id,
                               history_cycle[id], data[9:0], data[19:10], data[28:20], 10'(newest)));
        endfunction

        // fetch redirected by a back-end flush restarts from a checkpoint of its own
        function automatic int redirect(logic [5:0] tag, logic [255:0] data, logic [3:0] bits, logic [2:0] count, int at);
            push_flush(at, 1'b0, 9'd0, 1'b0);
            return push_ckpt(tag, data, bits, count, at + 1);
        endfunction

        task automatic wait_history(int id);
            while (!history_result.exists(id) && cycle < watchdog_cycles)
                tick();
        endtask

        // fetch restarts from a group's history, the given number of cycles after it reaches the ports
        task automatic restart_after(int id, logic [5:0] tag, logic [3:0] bits, logic [2:0] count, int latency, output int ckpt_id);
            wait_history(id);
            if (history_cycle[id] + latency <= cycle)
                fail($sformatf("restart after group %0d planned for cycle %0d, already past", id, history_cycle[id] + latency));
            ckpt_id = push_ckpt(tag, history_result[id], bits, count, history_cycle[id] + latency);
        endtask

        function automatic void expect_pointer(int id, logic [8:0] expected, string what);
            logic [8:0] pointer;
            pointer = pointer_of(id);
            if (pointer != expected)
                fail($sformatf("%s: group %0d pointer %0d, expected %0d", what, id, pointer, expected));
        endfunction

        function automatic void expect_dropped(int id, string what);
            if (!group_accept_cycle.exists(id))
                fail($sformatf("%s: group %0d was never accepted", what, id));
            else if (history_result.exists(id))
                fail($sformatf("%s: group %0d was rebuilt, it should have been dropped", what, id));
        endfunction

        function automatic void expect_accept(int accepted, int expected, string what);
            if (accepted != expected)
                fail($sformatf("%s accepted in cycle %0d, planned for %0d", what, accepted, expected));
        endfunction

        function automatic int lookup_cycle(int id);
            return lookup_accept_cycle.exists(id) ? lookup_accept_cycle[id] : -1;
        endfunction

        function automatic int group_cycle(int id);
            return group_accept_cycle.exists(id) ? group_accept_cycle[id] : -1;
        endfunction

        function automatic int ckpt_cycle(int id);
            return ckpt_accept_cycle.exists(id) ? ckpt_accept_cycle[id] : -1;
        endfunction

        function automatic logic hit_of(int id);
            return lookup_result.exists(id) ? lookup_result[id].hit : 1'b0;
        endfunction

        // a group of n branches of one block at random pcs
        function automatic group_item_t branches(logic [5:0] tag, int count);
            group_item_t group;
            group = new_group(tag);
            for (int lane = 0; lane < count; lane++)
                group = with_lane(group, lane, random47(), random47(), 3'($urandom % 7), 1'($urandom));
            return group;
        endfunction

        function automatic group_item_t not_taken(logic [5:0] tag, int count);
            group_item_t group;
            group = branches(tag, count);
            group.dir = '0;
            return group;
        endfunction

        function automatic group_item_t one_branch(logic [5:0] tag, logic [46:0] pc, logic [46:0] target, logic [2:0] kind);
            return with_lane(new_group(tag), 0, pc, target, kind, 1'b1);
        endfunction

        // sustained workload: lookups every cycle on bank 2, three allocations a cycle to banks 0, 1
        // and 3, then a burst of full groups of not-taken branches
        task automatic test_workload();
            localparam int STEADY = 3000;
            localparam int BURST = 700;
            localparam int WINDOW = 2000;
            localparam int BURST_WINDOW = 500;
            logic [46:0] warm_pc [128];
            logic [46:0] warm_target [128];
            logic [2:0]  warm_kind [128];
            logic [46:0] last_pc [3][256];
            logic [46:0] last_target [3][256];
            logic [2:0]  last_kind [3][256];
            int steady_start;
            int burst_start;
            int lookups_before;
            int allocs_before;
            int branches_before;
            int lookups_steady;
            int allocs_steady;
            int branches_burst;

            start_up();
            write_all_checkpoints();

            // bank 2 entries for the lookups to hit
            for (int group_index = 0; group_index < 32; group_index++) begin
                group_item_t group;
                group = new_group(6'(group_index));
                for (int lane = 0; lane < 4; lane++) begin
                    int slot;
                    slot = group_index * 4 + lane;
                    warm_pc[slot] = pc_for(bench_key, 2, slot, 12'h100 + 12'(slot));
                    warm_target[slot] = random47();
                    warm_kind[slot] = 3'($urandom % 7);
                    group = with_lane(group, lane, warm_pc[slot], warm_target[slot], warm_kind[slot], 1'b1);
                end
                void'(push_group(group, 0));
            end
            run_until_idle(40);

            // one lookup a cycle, three in four of them hits
            steady_start = cycle + 3;
            for (int n = 0; n < STEADY + BURST + 200; n++) begin
                int slot;
                slot = int'($urandom % 128);
                if (chance(75))
                    void'(push_lookup(lookup_hit(warm_pc[slot], warm_target[slot], warm_kind[slot]), steady_start + n));
                else
                    void'(push_lookup(lookup_miss(pc_for(bench_key, 2, int'($urandom % 256), {4'hf, 8'($urandom)})), steady_start + n));
            end

            // one group a cycle: distinct taken branches to banks 0, 1 and 3, one not-taken branch on bank 2.
            // a restart can only be taken in a gap of eight cycles between rebuilt groups, so the stream is
            // one block after a redirect, and the unmarked checkpoint writes every fourth cycle are dropped
            void'(redirect(6'd48, random256(), 4'($urandom), 3'($urandom), steady_start - 2));
            for (int n = 0; n < STEADY; n++) begin
                group_item_t group;
                group = new_group(6'd48);
                for (int lane = 0; lane < 3; lane++) begin
                    int bank;
                    bank = lane == 2 ? 3 : lane;
                    last_pc[lane][n % 256] = pc_for(bench_key, bank, n % 256, 12'(n / 256 + 1));
                    last_target[lane][n % 256] = random47();
                    last_kind[lane][n % 256] = 3'($urandom % 7);
                    group = with_lane(group, lane, last_pc[lane][n % 256], last_target[lane][n % 256], last_kind[lane][n % 256], 1'b1);
                end
                group = with_lane(group, 3, pc_for(bench_key, 2, int'($urandom % 256), 12'hfff), random47(), 3'($urandom % 7), 1'b0);
                void'(push_group(group, steady_start + n));
                if (n % 4 == 0)
                    void'(push_ckpt(6'((n / 2 + 32) % 64), random256(), 4'($urandom), 3'($urandom), steady_start + n, 1'b0));
            end

            // steady state: the window starts 200 cycles into the traffic and lasts 2000 cycles
            stat_bank = 2;
            run_to(steady_start + 200);
            lookups_before = total_lookups;
            allocs_before = total_allocs_unpinned;
            run(WINDOW);
            lookups_steady = total_lookups - lookups_before;
            allocs_steady = total_allocs_unpinned - allocs_before;
            while (group_queue.size() > 0)
                tick();

            // burst of full groups of one block after a redirect: the window starts 50 cycles after the
            // first burst group's history is due and lasts 500 cycles, all of it history of burst groups
            burst_start = cycle + 3;
            void'(redirect(6'd49, random256(), 4'($urandom), 3'($urandom), burst_start - 2));
            for (int n = 0; n < BURST; n++)
                void'(push_group(not_taken(6'd49, 4), burst_start + n));
            run_to(burst_start + HISTORY_LATENCY + 50);
            branches_before = total_hist_branches;
            run(BURST_WINDOW);
            branches_burst = total_hist_branches - branches_before;
            while (group_queue.size() > 0)
                tick();
            lookup_queue.delete();
            run(30);

            // the newest allocation of every set is present in banks 0, 1 and 3
            for (int lane = 0; lane < 3; lane++)
                for (int n = STEADY - 200; n < STEADY; n++)
                    void'(push_lookup(lookup_hit(last_pc[lane][n % 256], last_target[lane][n % 256], last_kind[lane][n % 256]), 0));
            run_until_idle(20);

            $display("FIGURE lookups_per_kcycle %0d", lookups_steady * 1000 / WINDOW);
            $display("FIGURE allocs_per_kcycle %0d", allocs_steady * 1000 / WINDOW);
            $display("FIGURE rebuilt_branches_per_kcycle %0d", branches_burst * 1000 / BURST_WINDOW);
        endtask

        function automatic void random_profile(int seed);
            lookup_rate = 30 + int'($urandom % 71);
            group_rate = 30 + int'($urandom % 71);
            ckpt_rate = int'($urandom % 31);
            answer_pct = chance(20) ? 0 : 40 + int'($urandom % 61);
            switch_pct = answer_pct > 0 ? 5 + int'($urandom % 30) : 50;
            answer_latency = chance(70) ? 3 : 12;
            lane_pct = 40 + int'($urandom % 61);
            taken_pct = 20 + int'($urandom % 71);
            reuse_pct = 30 + int'($urandom % 60);
            config_pct = seed % 3 == 2 ? 4 : 1;
            flush_pct = int'($urandom % 4);
            pin_bank = chance(40) ? int'($urandom % 4) : -1;
            lookup_offer_pct = (seed % 3 == 0 ? 50 : 70) + int'($urandom % 31);
            group_offer_pct = (seed % 3 == 0 ? 50 : 70) + int'($urandom % 31);
            ckpt_offer_pct = 70 + int'($urandom % 31);
            if (chance(seed % 3 == 0 ? 60 : 30)) begin
                lookup_rate = 100;
                group_rate = 100;
                lane_pct = 100;
                taken_pct = 90;
                reuse_pct = 20;
                pin_bank = int'($urandom % 4);
                lookup_offer_pct = 100;
                group_offer_pct = 100;
            end
        endfunction

        // every interface random, with configuration packets and flushes now and then. seeds
        // 2, 5, ... send more packets, and seeds 3, 6, ... spend more phases saturating one bank
        task automatic test_random(int seed);
            start_up();
            junk = 1'b1;
            write_all_checkpoints();
            random_mode = 1'b1;
            for (int phase = 0; phase < 50; phase++) begin
                random_profile(seed);
                run(500);
            end
            random_mode = 1'b0;
            flush_pct = 0;
            run_until_idle(60);
            expect_true(total_lookup_hits * 20 > total_lookups, "fewer than one lookup in twenty hit");
        endtask

        // reset pulses in mid-traffic, with every port offered in the first cycle after reset ends
        task automatic test_reset();
            logic [46:0] warm_pc [64];
            logic [46:0] check_pc [160];
            logic [46:0] check_target [160];
            logic [2:0]  check_kind [160];

            start_up();
            junk = 1'b1;
            write_all_checkpoints();
            for (int group_index = 0; group_index < 16; group_index++) begin
                group_item_t group;
                group = new_group(6'(group_index));
                for (int lane = 0; lane < 4; lane++) begin
                    warm_pc[group_index * 4 + lane] = pc_for(bench_key, 2, group_index * 4 + lane, 12'h200);
                    group = with_lane(group, lane, warm_pc[group_index * 4 + lane], random47(), 3'd1, 1'b1);
                end
                void'(push_group(group, 0));
            end
            run_until_idle(40);

            for (int pulse = 0; pulse < 3; pulse++) begin
                int length;
                int start;
                int first_after;
                int lookup_id;
                int ckpt_id;
                int config_id;
                int group_id;
                logic [8:0] pointer;
                logic [14:0] path;
                group_item_t group;

                // bank 2 under lookups and reports, so its queue and credits are in use
                random_mode = 1'b1;
                random_profile(1);
                lookup_rate = 100;
                group_rate = 100;
                lane_pct = 100;
                taken_pct = 80;
                reuse_pct = 30;
                ckpt_rate = 30;
                config_pct = 0;
                flush_pct = 2;
                pin_bank = 2;
                lookup_offer_pct = 100;
                group_offer_pct = 100;
                ckpt_offer_pct = 100;
                run(150);

                length = pulse == 1 ? 5 : 1;
                start = cycle + 2;
                pulse_reset(start, length);
                first_after = start + length - 1 + 4;
                run_to(first_after - 1);
                random_mode = 1'b0;
                flush_pct = 0;
                lookup_queue.delete();
                group_queue.delete();
                ckpt_queue.delete();

                // offered from the first cycle after reset ends until accepted
                pointer = 9'($urandom);
                path = 15'($urandom);
                lookup_id = push_lookup(lookup_miss(warm_pc[$urandom % 64]), first_after);
                ckpt_id = push_ckpt(6'd9, checkpoint_with(pointer, path), 4'($urandom), 3'($urandom), first_after);
                if (pulse == 1)
                    config_id = push_group(config_packet(1'b1, 22'h15a5a5, 1'b0, 1'b0, 1'b1), first_after);
                else
                    config_id = push_group(config_packet(1'b0, 22'($urandom), 1'b1, 1'b1, 1'b0), first_after);
                group = branches(6'd9, 3);
                group_id = push_group(group, first_after);
                run(30);

                expect_accept(lookup_cycle(lookup_id), first_after + 1, "first lookup after reset");
                expect_accept(ckpt_cycle(ckpt_id), first_after + 1, "first checkpoint write after reset");
                expect_accept(group_cycle(config_id), first_after + 1, "first decode group after reset");
                expect_accept(group_cycle(group_id), first_after + 2, "rebuild after reset");
                expect_pointer(group_id, pointer + 9'd3, "rebuild of a checkpoint written in the first accepted cycle");
                if (path_of(group_id) != {path[11:0], path_bit(group.pc[46:0]), path_bit(group.pc[93:47]), path_bit(group.pc[140:94])})
                    fail("rebuild after reset: path history not continued from the checkpoint");

                write_all_checkpoints();
            end

            // credits against queue occupancy after a reset: bank 2 saturated under lookups,
            // every allocation must be written once the reports stop
            background_bank = 2;
            background_miss = 1'b0;
            for (int group_index = 0; group_index < 40; group_index++) begin
                group_item_t group;
                group = new_group(defined_tag());
                for (int lane = 0; lane < 4; lane++) begin
                    int slot;
                    slot = group_index * 4 + lane;
                    check_pc[slot] = pc_for(bench_key, 2, slot, 12'h300);
                    check_target[slot] = random47();
                    check_kind[slot] = 3'($urandom % 7);
                    group = with_lane(group, lane, check_pc[slot], check_target[slot], check_kind[slot], 1'b1);
                end
                void'(push_group(group, 0));
            end
            while (group_queue.size() > 0)
                tick();
            run(WQ_DEPTH * (WAIT_LIMIT + 1) + 20);
            background_bank = -1;
            lookup_queue.delete();
            for (int slot = 0; slot < 160; slot++)
                void'(push_lookup(lookup_hit(check_pc[slot], check_target[slot], check_kind[slot]), 0));
            run_until_idle(20);

            reset_history_buffer();
            reset_behind_group();
            reset_behind_checkpoint();
        endtask

        // a marked checkpoint write two cycles ahead of a one-cycle reset reaches the buffer stage in
        // the reset cycle, and its appended bits must not land once the reset ends
        task automatic reset_behind_checkpoint();
            int start;
            logic [8:0] pointer;

            run_until_idle(4);
            pointer = 9'($urandom);
            start = cycle + 2;
            pulse_reset(start, 1);
            void'(redirect(6'd36, checkpoint_with(pointer, 15'($urandom)), 4'b1111, 3'd4, start));
            run_to(start + 5);
            for (int step = 1; step <= 4; step++)
                probe_bit(pointer + 9'(step), 1'b0, "appended bits of a checkpoint write ahead of a reset");
        endtask

        // the buffer holds ones before a reset. after it, checkpoints that append nothing start
        // rebuilds whose outgoing bits come from positions that nothing has written since
        task automatic reset_history_buffer();
            int start;
            int first_after;
            logic [255:0] checkpoints [4];

            push_flush(cycle + 1, 1'b0, 9'd0, 1'b0);
            for (int word = 0; word < 128; word++)
                void'(push_ckpt(6'd30, checkpoint_with(9'(4 * word + 3), 15'($urandom)), 4'b1111, 3'd4, cycle + 2));
            run_until_idle(4);

            start = cycle + 2;
            pulse_reset(start, 1);
            first_after = start + 4;
            for (int block = 0; block < 4; block++)
                checkpoints[block] = checkpoint_with(9'(128 * block + $urandom % 128), 15'($urandom));
            for (int block = 0; block < 4; block++)
                void'(push_ckpt(6'(31 + block), checkpoints[block], 4'($urandom), 3'd0, first_after));

            // two groups a block, each block behind a redirect to its own checkpoint
            for (int block = 0; block < 4; block++) begin
                if (block > 0)
                    void'(redirect(6'(31 + block), checkpoints[block], 4'($urandom), 3'd0, first_after + 4 + 3 * block));
                void'(push_group(branches(6'(31 + block), 4), first_after + 6 + 3 * block));
                void'(push_group(branches(6'(31 + block), 4), first_after + 7 + 3 * block));
            end
            run_until_idle(12);
        endtask

        // a one-cycle reset at each offset from a group's acceptance. the group's history comes out
        // only when its cycle, 7 after acceptance, comes before the unit's reset cycle, 3 after the pulse
        task automatic reset_behind_group();
            for (int offset = 0; offset <= 8; offset++) begin
                int t;
                int group_id;

                void'(push_ckpt(6'd35, checkpoint_with(9'($urandom), 15'($urandom)), 4'($urandom), 3'($urandom), 0));
                run_until_idle(4);
                t = cycle + 2;
                group_id = push_group(branches(6'd35, 4), t);
                void'(push_lookup(lookup_of(random47()), t));
                pulse_reset(t + offset, 1);
                run_to(t + offset + 12);
                expect_accept(group_cycle(group_id), t, "group ahead of a reset");
                expect_true(history_result.exists(group_id) == (offset + 3 > HISTORY_LATENCY),
                            $sformatf("reset %0d cycles after a group: history %s", offset,
                                      history_result.exists(group_id) ? "came out" : "missing"));
            end
        endtask

        // DR-1: lookups pinned to bank 2 every cycle while reports go to it
        task automatic test_drain();
            logic [46:0] report_pc [4][512];
            logic [46:0] report_target [4][512];
            logic [2:0]  report_kind [4][512];
            int          reports [4];

            start_up();
            write_all_checkpoints();
            background_bank = 2;
            background_miss = 1'b1;
            run(20);

            // two lanes to bank 2 and one each to banks 0 and 1, at most two branches a set
            for (int bank = 0; bank < 4; bank++)
                reports[bank] = 0;
            for (int n = 0; n < 256; n++) begin
                group_item_t group;
                group = new_group(6'(n % 64));
                for (int lane = 0; lane < 4; lane++) begin
                    int bank;
                    int slot;
                    int set;
                    logic [11:0] tag;
                    bank = lane < 2 ? 2 : lane - 2;
                    slot = reports[bank];
                    set = bank == 2 ? slot % 256 : n;
                    tag = bank == 2 ? 12'(slot / 256 + 1) : 12'h001;
                    report_pc[bank][slot] = pc_for(bench_key, bank, set, tag);
                    report_target[bank][slot] = random47();
                    report_kind[bank][slot] = 3'($urandom % 7);
                    group = with_lane(group, lane, report_pc[bank][slot], report_target[bank][slot], report_kind[bank][slot], 1'b1);
                    reports[bank]++;
                end
                void'(push_group(group, 0));
            end
            ready_low_max = 0;
            ready_low_cycles = 0;
            while (group_queue.size() > 0)
                tick();
            $display("dec_ready low for %0d cycles, longest stretch %0d (bound %0d)", ready_low_cycles, ready_low_max, READY_LOW_BOUND);
            expect_true(ready_low_cycles > 0, "the reports never filled bank 2, dec_ready never fell");
            expect_true(ready_low_max <= READY_LOW_BOUND, $sformatf("dec_ready stayed low %0d cycles, bound %0d", ready_low_max, READY_LOW_BOUND));

            // with lookups still every cycle, the wait limit drains a full queue
            run(WQ_DEPTH * (WAIT_LIMIT + 1) + 20);
            lookup_queue.delete();
            for (int bank = 0; bank < 3; bank++)
                for (int slot = 0; slot < reports[bank]; slot++)
                    void'(push_lookup(lookup_hit(report_pc[bank][slot], report_target[bank][slot], report_kind[bank][slot]), 0));
            while (lookup_queue.size() > 0)
                tick();
            background_bank = -1;
            run(20);
            fill_to_credit_limit();
        endtask

        // each burst ends with a group whose lanes on the bank find the queue holding WQ_DEPTH less
        // those lanes, so they can fill exactly the free entries from the tail. lookups every cycle
        // hold the port until it lands, while the groups ahead bring the queue to HIGH_WATER less
        // those lanes and a four-lane group brings it to the credit limit
        task automatic fill_to_credit_limit();
            int burst;

            run_until_idle(WQ_DEPTH + 10);
            burst = 0;
            for (int dropped = 0; dropped < 2; dropped++) begin
                for (int mask = 1; mask < 16; mask++) begin
                    if (dropped == 1 && $countones(mask) < 2)
                        continue;
                    credit_limit_burst(burst % 4, 4'(mask), dropped == 1, burst);
                    burst++;
                end
            end
        endtask

        // with dropped set, the highest lane of the mask repeats a queued branch, which the bank
        // drops and whose credit it returns
        task automatic credit_limit_burst(int bank, logic [3:0] mask, bit dropped, int burst);
            logic [46:0] expect_pc [$];
            logic [46:0] expect_target [$];
            logic [2:0]  expect_kind [$];
            int          sizes [$];
            int          ids [$];
            int          ahead;
            int          repeated_lane;
            int          t;

            ahead = HIGH_WATER - $countones(mask);
            while (ahead > 0) begin
                sizes.push_back(ahead < 4 ? ahead : 4);
                ahead -= 4;
            end
            sizes.push_back(4);
            repeated_lane = -1;
            if (dropped)
                for (int lane = 0; lane < 4; lane++)
                    if (mask[lane])
                        repeated_lane = lane;

            // lookups to the bank every cycle until the last group has landed
            t = cycle + 2;
            for (int n = 0; n < sizes.size() + 10; n++)
                void'(push_lookup(lookup_miss(pc_for(bench_key, bank, int'($urandom % 256), {4'hf, 8'($urandom)})), t + n));

            // groups ahead, every lane to the bank
            foreach (sizes[index]) begin
                group_item_t group;
                group = new_group(6'(burst));
                for (int lane = 0; lane < sizes[index]; lane++) begin
                    expect_pc.push_back(pc_for(bench_key, bank, (burst * 29 + expect_pc.size()) % 256, 12'h600 + 12'(burst)));
                    expect_target.push_back(random47());
                    expect_kind.push_back(3'($urandom % 7));
                    group = with_lane(group, lane, expect_pc[$], expect_target[$], expect_kind[$], 1'b1);
                end
                ids.push_back(push_group(group, t + index));
            end

            // last group, with the lanes outside the mask on the other banks
            begin
                group_item_t group;
                group = new_group(6'(burst));
                for (int lane = 0; lane < 4; lane++) begin
                    logic [46:0] pc;
                    if (lane == repeated_lane)
                        pc = expect_pc[burst % 8];
                    else if (mask[lane])
                        pc = pc_for(bench_key, bank, (burst * 29 + expect_pc.size()) % 256, 12'h600 + 12'(burst));
                    else
                        pc = pc_for(bench_key, (bank + 1 + lane % 3) % 4, 250 + lane, 12'h700 + 12'(burst));
                    group = with_lane(group, lane, pc, random47(), 3'($urandom % 7), 1'b1);
                    if (lane != repeated_lane) begin
                        expect_pc.push_back(pc);
                        expect_target.push_back(group.target[47*lane +: 47]);
                        expect_kind.push_back(group.kind[3*lane +: 3]);
                    end
                end
                ids.push_back(push_group(group, t + sizes.size()));
            end
            run_until_idle(WQ_DEPTH + 10);
            foreach (ids[index])
                expect_accept(group_cycle(ids[index]), t + index, $sformatf("bank %0d burst %0d group %0d", bank, burst, index));

            // every branch answers with its own target
            foreach (expect_pc[slot])
                void'(push_lookup(lookup_hit(expect_pc[slot], expect_target[slot], expect_kind[slot]), 0));
            run_until_idle(10);

            // move the tail of the bank's ring for its next burst
            if (burst % 5 > 0) begin
                group_item_t group;
                group = new_group(6'(burst));
                for (int lane = 0; lane < burst % 5; lane++)
                    group = with_lane(group, lane, pc_for(bench_key, bank, 200 + lane, 12'h680 + 12'(burst)), random47(), 3'd0, 1'b1);
                void'(push_group(group, 0));
                run_until_idle(12);
            end
        endtask

        // DR-2: groups of one fetch block across gaps, reused tags, and the order of a group, a
        // checkpoint write and a flush in one cycle
        task automatic test_chain();
            int ids [64];
            int answer;
            int t;
            int first;
            int gaps;
            logic [8:0] base;
            logic [255:0] block5;
            logic [255:0] block6;

            start_up();
            junk = 1'b1;
            write_all_checkpoints();
            block5 = checkpoint_with(9'd100, 15'($urandom));
            block6 = checkpoint_with(9'd200, 15'($urandom));
            void'(push_ckpt(6'd5, block5, 4'($urandom), 3'd0, 0));
            void'(push_ckpt(6'd6, block6, 4'($urandom), 3'd0, 0));
            void'(push_ckpt(6'd7, checkpoint_with(9'd507, 15'($urandom)), 4'($urandom), 3'd3, 0));
            void'(push_ckpt(6'd9, checkpoint_with(9'd0, 15'($urandom)), 4'($urandom), 3'd4, 0));
            run_until_idle(5);

            // chained across one idle cycle and across ten. fetch then restarts from the history of the
            // last group into block 6, and a redirect takes it back to block 5's checkpoint
            t = cycle + 2;
            ids[0] = push_group(branches(6'd5, 2), t);
            ids[1] = push_group(branches(6'd5, 3), t + 2);
            ids[2] = push_group(branches(6'd5, 1), t + 12);
            ids[3] = push_group(branches(6'd6, 2), t + 21);
            ids[4] = push_group(branches(6'd5, 2), t + 24);
            ids[5] = push_group(branches(6'd5, 0), t + 25);
            ids[6] = push_group(branches(6'd5, 4), t + 26);
            restart_after(ids[2], 6'd6, 4'($urandom), 3'd0, 1, ids[56]);
            void'(redirect(6'd5, block5, 4'($urandom), 3'd0, t + 22));
            restart_after(ids[6], 6'd12, 4'($urandom), 3'd0, 2, answer);
            run_until_idle(12);
            expect_accept(ckpt_cycle(ids[56]), t + 20, "restart from block 5's history");
            expect_pointer(ids[0], 9'd102, "first group of block 5");
            expect_pointer(ids[1], 9'd105, "block 5 after one idle cycle");
            expect_pointer(ids[2], 9'd106, "block 5 after ten idle cycles");
            expect_pointer(ids[3], 9'd108, "block 6 from block 5's history");
            expect_pointer(ids[4], 9'd102, "block 5 after block 6");
            expect_pointer(ids[5], 9'd102, "group with no branch");
            expect_pointer(ids[6], 9'd106, "block 5 after a group with no branch");

            // reused tag: a new checkpoint for tag 5 ends the chain, one for another tag does not. the
            // unmarked write goes in once fetch has restarted from the last history
            t = cycle + 2;
            void'(push_ckpt(6'd5, checkpoint_with(9'd300, 15'($urandom)), 4'b1010, 3'd2, t, 1'b0));
            ids[7] = push_group(branches(6'd5, 3), t + 1);
            restart_after(ids[7], 6'd6, 4'b0110, 3'd7, 1, answer);
            ids[8] = push_group(branches(6'd5, 1), cycle + 2);
            run_until_idle(12);
            expect_pointer(ids[7], 9'd303, "reused tag 5 after its checkpoint was rewritten");
            expect_pointer(ids[8], 9'd304, "block 5 after a checkpoint write to tag 6");

            // checkpoint write and group of one tag in one cycle: the group goes first, and the write
            // answers a history from before it, so it is dropped and the chain goes on. after a
            // redirect the group of the write's cycle starts from the checkpoint stored before
            t = cycle + 2;
            ids[9] = push_group(branches(6'd5, 2), t);
            ids[10] = push_ckpt(6'd5, checkpoint_with(9'd400, 15'($urandom)), 4'($urandom), 3'd0, t + 1);
            ids[11] = push_group(branches(6'd5, 2), t + 1);
            ids[12] = push_group(branches(6'd5, 1), t + 2);
            ids[13] = redirect(6'd5, checkpoint_with(9'd450, 15'($urandom)), 4'($urandom), 3'd0, t + 4);
            ids[14] = push_ckpt(6'd5, checkpoint_with(9'd500, 15'($urandom)), 4'($urandom), 3'd0, t + 6);
            ids[15] = push_group(branches(6'd5, 2), t + 6);
            ids[16] = push_group(branches(6'd5, 1), t + 7);
            run_until_idle(12);
            expect_accept(ckpt_cycle(ids[10]), group_cycle(ids[11]), "checkpoint write beside a group of its tag");
            expect_accept(ckpt_cycle(ids[14]), group_cycle(ids[15]), "checkpoint write beside a group of its tag");
            expect_pointer(ids[9], 9'd306, "block 5 continued");
            expect_pointer(ids[11], 9'd308, "group beside a checkpoint write of its tag, chained");
            expect_pointer(ids[12], 9'd309, "group after a checkpoint write dropped beside the previous group");
            expect_pointer(ids[15], 9'd452, "group beside a checkpoint write of its tag, from the old checkpoint");
            expect_pointer(ids[16], 9'd453, "group after that checkpoint write, chained");

            // back-end flush in the cycle a group arrives, and between groups. the flush leaves a
            // restart pending, and a marked write in its own cycle does not clear it
            t = cycle + 2;
            ids[17] = push_group(branches(6'd5, 2), t);
            push_flush(t, 1'b0, 9'd0, 1'b0);
            void'(push_ckpt(6'd5, checkpoint_with(9'd500, 15'($urandom)), 4'($urandom), 3'd0, t + 1));
            ids[18] = push_group(branches(6'd5, 1), t + 2);
            ids[19] = push_group(branches(6'd5, 2), t + 4);
            push_flush(t + 5, 1'b0, 9'd0, 1'b0);
            ids[20] = push_group(branches(6'd5, 1), t + 6);
            void'(push_ckpt(6'd5, checkpoint_with(9'd500, 15'($urandom)), 4'($urandom), 3'd0, t + 7));
            push_flush(t + 7, 1'b0, 9'd0, 1'b0);
            ids[21] = push_group(branches(6'd5, 1), t + 8);
            void'(push_ckpt(6'd5, checkpoint_with(9'd500, 15'($urandom)), 4'($urandom), 3'd0, t + 9));
            ids[22] = push_group(branches(6'd5, 1), t + 10);
            run_until_idle(12);
            expect_pointer(ids[17], 9'd455, "group in the cycle of a back-end flush");
            expect_pointer(ids[18], 9'd501, "group after a back-end flush and a marked write");
            expect_pointer(ids[19], 9'd503, "block 5 continued");
            expect_dropped(ids[20], "group after a back-end flush with no marked write");
            expect_dropped(ids[21], "group after a marked write beside a back-end flush");
            expect_pointer(ids[22], 9'd501, "group after a marked write");

            // configuration packets neither end the chain nor set the restart flag, whatever they
            // carry, so block 5 goes on across a flush and a key write. fetch restarts from its last
            // history into block 6, which is rebuilt behind a flush packet
            t = cycle + 2;
            ids[23] = push_group(branches(6'd5, 1), t);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b1, 1'b1, 1'b0), t + 1));
            ids[24] = push_group(branches(6'd5, 1), t + 2);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), t + 3));
            ids[25] = push_group(branches(6'd5, 1), t + 4);
            ids[26] = push_group(branches(6'd5, 1), t + 5);
            void'(push_group(config_packet(1'b1, 22'd0, 1'b0, 1'b0, 1'b0), t + 6));
            ids[27] = push_group(branches(6'd5, 1), t + 7);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), t + 16));
            ids[28] = push_group(branches(6'd6, 1), t + 17);
            restart_after(ids[27], 6'd6, 4'($urandom), 3'd0, 1, answer);
            run_until_idle(12);
            expect_pointer(ids[23], 9'd502, "block 5 continued");
            expect_pointer(ids[24], 9'd503, "block 5 after a packet that does not flush");
            expect_pointer(ids[25], 9'd504, "block 5 after a flush packet");
            expect_pointer(ids[26], 9'd505, "block 5 continued");
            expect_pointer(ids[27], 9'd506, "block 5 after a key write");
            expect_pointer(ids[28], 9'd507, "block 6 after a marked write and a flush packet");

            // back-to-back full groups of one block, so outgoing bits come from the group just ahead
            t = cycle + 3;
            void'(redirect(6'd9, checkpoint_with(9'd0, 15'($urandom)), 4'($urandom), 3'd4, t - 2));
            for (int n = 0; n < 24; n++)
                ids[30 + n] = push_group(branches(6'd9, 4), t + n);
            run_until_idle(12);
            for (int n = 0; n < 24; n++)
                expect_pointer(ids[30 + n], 9'(4 * (n + 1)), "back-to-back groups of block 9");

            // groups of block 7 held off by dec_ready: lookups pinned to bank 0 and four reports a
            // group to it
            background_bank = 0;
            background_miss = 1'b0;
            void'(redirect(6'd7, checkpoint_with(9'd507, 15'($urandom)), 4'($urandom), 3'd3, cycle + 1));
            run(5);
            first = next_id;
            for (int n = 0; n < 30; n++) begin
                group_item_t group;
                group = new_group(6'd7);
                for (int lane = 0; lane < 4; lane++)
                    group = with_lane(group, lane, pc_for(bench_key, 0, n * 4 + lane, 12'h070), random47(), 3'($urandom % 7), 1'b1);
                void'(push_group(group, 0));
            end
            ready_low_cycles = 0;
            while (group_queue.size() > 0)
                tick();
            background_bank = -1;
            run_until_idle(12);
            gaps = 0;
            base = 9'd507;
            for (int n = 0; n < 30; n++) begin
                expect_pointer(first + n, base + 9'(4 * (n + 1)), "block 7 groups held off by dec_ready");
                if (n > 0 && group_cycle(first + n) > group_cycle(first + n - 1) + 1)
                    gaps++;
            end
            expect_true(gaps > 0 && ready_low_cycles > 0, "block 7 groups were never held off by dec_ready");

            // every buffer position through both insert paths, with the unit disabled so that the
            // taken branches allocate nothing
            void'(push_group(config_packet(1'b0, 22'd0, 1'b1, 1'b0, 1'b0), 0));
            run_until_idle(8);
            sweep_checkpoint_bits(1'b1);
            sweep_checkpoint_bits(1'b0);
            sweep_group_bits();
            void'(push_group(config_packet(1'b0, 22'd0, 1'b1, 1'b1, 1'b0), 0));
            run_until_idle(8);
        endtask

        // four-branch group whose lanes all go one way
        function automatic group_item_t uniform(logic [5:0] tag, logic taken);
            group_item_t group;
            group = branches(tag, 4);
            group.dir = {4{taken}};
            return group;
        endfunction

        // checkpoint writes append four bits of one value at pointers four apart, from each pointer
        // alignment, each behind a redirect since the group ahead leaves a restart pending. a group
        // starting 5 past each pointer reads the four bits through table 0, and its own branches of
        // the other value land where the next write appends, so that every appended bit changes its
        // position before it is read
        task automatic sweep_checkpoint_bits(logic value);
            for (int alignment = 0; alignment < 4; alignment++) begin
                int t;
                t = cycle + 2;
                for (int step = 0; step < 130; step++) begin
                    logic [8:0] pointer;
                    pointer = 9'(4 * step + alignment);
                    void'(redirect(6'd40, checkpoint_with(pointer, 15'($urandom)), {4{value}}, 3'd4, t + 4 * step));
                    void'(push_ckpt(6'd42, checkpoint_with(pointer + 9'd5, 15'($urandom)), 4'($urandom), 3'd0, t + 4 * step + 2));
                    void'(push_group(uniform(6'd42, !value), t + 4 * step + 3));
                end
                run_until_idle(12);
            end
        endtask

        // chains of back-to-back four-branch groups, one lap of the buffer from each pointer
        // alignment. each lap's branches go the other way from the lap before, so every inserted
        // bit changes its position, and the next groups read it through table 0
        task automatic sweep_group_bits();
            for (int lap = 0; lap < 5; lap++) begin
                int t;
                t = cycle + 3;
                void'(redirect(6'd43, checkpoint_with(9'(4 * $urandom + lap % 4), 15'($urandom)), 4'($urandom), 3'd0, t - 1));
                for (int n = 0; n < 130; n++)
                    void'(push_group(uniform(6'd43, lap % 2 == 0), t + 1 + n));
                run_until_idle(12);
            end
        endtask

        // one not-taken branch from a marked checkpoint with cleared folds, 4 past the position, after a
        // redirect. table 0 (length 5) then folds the buffer bit at the position into bit 5 of its index fold
        task automatic probe_bit(logic [8:0] position, logic expected, string what);
            logic [255:0] data;
            int t;
            int id;
            data = '0;
            data[255:247] = position + 9'd4;
            data[246:232] = 15'($urandom);
            t = cycle + 3;
            void'(redirect(6'd60, data, 4'($urandom), 3'd0, t - 1));
            id = push_group(with_lane(new_group(6'd60), 0, random47(), random47(), 3'd0, 1'b0), t + 1);
            run_until_idle(12);
            if (!history_result.exists(id))
                fail($sformatf("%s: the probe of position %0d was not rebuilt", what, position));
            else if (history_result[id][5] != expected)
                fail($sformatf("%s: buffer position %0d holds %0d, expected %0d", what, position, history_result[id][5], expected));
        endtask

        function automatic group_item_t missed(logic [5:0] tag, logic dir);
            return with_lane(new_group(tag), 0, random47(), random47(), 3'd0, dir);
        endfunction

        // restart ordering, checkpoint contents and back-end corrections of the history buffer
        task automatic test_rebuild();
            int ids [16];
            int answer;
            int t;
            logic [46:0] pc [4];
            logic [46:0] target [4];

            start_up();
            junk = 1'b1;
            write_all_checkpoints();

            // blocks 10 and 11 in cold code both hold pointer 100. decode reports a missed not-taken
            // branch in block 10 and, a cycle later, a missed taken branch in block 11, which must
            // wait for fetch to restart. so must a checkpoint write sent before the restart
            t = cycle + 2;
            void'(push_ckpt(6'd14, checkpoint_with(9'd100, 15'($urandom)), 4'b0001, 3'd2, t));
            void'(push_ckpt(6'd12, checkpoint_with(9'd300, 15'($urandom)), 4'($urandom), 3'd0, t + 1));
            void'(push_ckpt(6'd10, checkpoint_with(9'd100, 15'($urandom)), 4'($urandom), 3'd0, t + 2));
            void'(push_ckpt(6'd11, checkpoint_with(9'd100, 15'($urandom)), 4'($urandom), 3'd0, t + 3));
            ids[0] = push_group(missed(6'd10, 1'b0), t + 4);
            ids[1] = push_group(missed(6'd11, 1'b1), t + 5);
            void'(push_ckpt(6'd12, checkpoint_with(9'd100, 15'($urandom)), 4'b0001, 3'd1, t + 6, 1'b0));
            void'(push_ckpt(6'd11, checkpoint_with(9'd101, 15'($urandom)), 4'($urandom), 3'd0, t + 13));
            ids[2] = push_group(missed(6'd11, 1'b1), t + 14);
            run_until_idle(12);
            expect_pointer(ids[0], 9'd101, "block 10");
            expect_dropped(ids[1], "block 11 before fetch restarts");
            expect_pointer(ids[2], 9'd102, "block 11 after fetch restarts");
            probe_bit(9'd101, 1'b0, "block 10's branch");
            probe_bit(9'd102, 1'b1, "block 11's branch");

            // the unmarked write stored no checkpoint, so block 12 starts from its first one
            t = cycle + 3;
            void'(redirect(6'd13, checkpoint_with(9'd0, 15'($urandom)), 4'($urandom), 3'd0, t - 1));
            ids[3] = push_group(missed(6'd12, 1'b0), t + 1);
            run_until_idle(12);
            expect_pointer(ids[3], 9'd301, "block 12 after its unmarked checkpoint write");

            // the held block goes on while a restart is pending, a group with no branch sets the flag,
            // a group goes before the marked write of its cycle, a marked write in the window of a
            // rebuilt group is dropped, and an unmarked write counts only when no restart is pending.
            // fetch restarts from the histories of groups 6, 8 and 9
            t = cycle + 3;
            void'(redirect(6'd15, checkpoint_with(9'd150, 15'($urandom)), 4'($urandom), 3'd0, t - 1));
            ids[4] = push_group(branches(6'd15, 0), t + 1);
            ids[5] = push_group(branches(6'd16, 2), t + 2);
            ids[6] = push_group(branches(6'd15, 2), t + 3);
            ids[7] = push_group(branches(6'd16, 1), t + 11);
            ids[8] = push_group(branches(6'd16, 1), t + 12);
            ids[9] = push_group(branches(6'd15, 1), t + 22);
            ids[13] = push_group(branches(6'd19, 1), t + 24);
            ids[10] = push_group(branches(6'd18, 1), t + 31);
            restart_after(ids[6], 6'd16, 4'($urandom), 3'd0, 1, answer);
            void'(push_ckpt(6'd15, checkpoint_with(9'd170, 15'($urandom)), 4'($urandom), 3'd0, t + 13, 1'b0));
            restart_after(ids[8], 6'd17, 4'($urandom), 3'd0, 1, answer);
            void'(push_ckpt(6'd18, checkpoint_with(9'd190, 15'($urandom)), 4'($urandom), 3'd0, t + 21, 1'b0));
            void'(push_ckpt(6'd19, checkpoint_with(9'd0, 15'($urandom)), 4'($urandom), 3'd0, t + 23));
            restart_after(ids[9], 6'd20, 4'($urandom), 3'd0, 1, answer);
            run_until_idle(12);
            expect_pointer(ids[4], 9'd150, "group with no branch");
            expect_dropped(ids[5], "block 16 behind a group with no branch");
            expect_pointer(ids[6], 9'd152, "held block 15 while a restart is pending");
            expect_dropped(ids[7], "block 16 beside its marked checkpoint write");
            expect_pointer(ids[8], 9'd153, "block 16 after its marked checkpoint write");
            expect_pointer(ids[9], 9'd151, "block 15 after its unmarked write was dropped");
            expect_dropped(ids[13], "block 19 after a marked write one cycle after a rebuilt group");
            expect_pointer(ids[10], 9'd191, "block 18 from an unmarked write made with no restart pending");

            // block 20 holds a predicted not-taken branch, a configuration type, the missed taken branch
            // and a predicted taken branch. all but the second are history, and only the missed one allocates
            for (int lane = 0; lane < 4; lane++) begin
                pc[lane] = pc_for(bench_key, lane, 20 + lane, 12'ha20);
                target[lane] = random47();
            end
            t = cycle + 3;
            void'(redirect(6'd20, checkpoint_with(9'd220, 15'($urandom)), 4'b0000, 3'd1, t - 1));
            begin
                group_item_t group;
                group = new_group(6'd20);
                group = with_lane(group, 0, pc[0], target[0], 3'd0, 1'b0);
                group = with_lane(group, 1, pc[1], target[1], 3'b111, 1'b1);
                group = with_lane(group, 2, pc[2], target[2], 3'd1, 1'b1);
                group = with_lane(group, 3, pc[3], target[3], 3'd2, 1'b1);
                group.pred = 4'b1011;
                ids[11] = push_group(group, t + 1);
            end
            run_until_idle(20);
            expect_pointer(ids[11], 9'd223, "block with predicted and missed branches");
            void'(push_lookup(lookup_miss(pc[0]), 0));
            void'(push_lookup(lookup_miss(pc[1]), 0));
            void'(push_lookup(lookup_hit(pc[2], target[2], 3'd1), 0));
            void'(push_lookup(lookup_miss(pc[3]), 0));
            run_until_idle(10);
            probe_bit(9'd221, 1'b0, "predicted not-taken branch");
            probe_bit(9'd222, 1'b1, "missed taken branch");
            probe_bit(9'd223, 1'b1, "predicted taken branch");

            // the predictor appended taken at 301, and the back end finds the branch not taken
            t = cycle + 3;
            void'(redirect(6'd21, checkpoint_with(9'd300, 15'($urandom)), 4'b0001, 3'd1, t - 1));
            push_flush(t + 2, 1'b1, 9'd301, 1'b0);
            run_until_idle(8);
            probe_bit(9'd301, 1'b0, "bit corrected by a back-end flush");

            // a correction goes after the group and the checkpoint write of its own cycle, and a
            // flush without one leaves the buffer alone
            t = cycle + 3;
            void'(redirect(6'd22, checkpoint_with(9'd310, 15'($urandom)), 4'($urandom), 3'd0, t - 1));
            ids[12] = push_group(missed(6'd22, 1'b1), t + 1);
            push_flush(t + 1, 1'b1, 9'd311, 1'b0);
            void'(push_ckpt(6'd23, checkpoint_with(9'd320, 15'($urandom)), 4'b0001, 3'd1, t + 3));
            push_flush(t + 3, 1'b1, 9'd321, 1'b0);
            void'(push_ckpt(6'd24, checkpoint_with(9'd330, 15'($urandom)), 4'b0001, 3'd1, t + 5));
            push_flush(t + 5, 1'b0, 9'd331, 1'b0);
            run_until_idle(12);
            expect_pointer(ids[12], 9'd311, "group beside a corrected bit");
            probe_bit(9'd311, 1'b0, "correction after a group of its cycle");
            probe_bit(9'd321, 1'b0, "correction after a checkpoint write of its cycle");
            probe_bit(9'd331, 1'b1, "flush with no correction");

            superseded_restarts();
        endtask

        // a checkpoint at the pointer with cleared folds and path, written in the returned cycle after
        // a redirect that clears the five buffer positions up to the pointer, so that table 0's folds
        // match the buffer
        function automatic int cleared_checkpoint(logic [5:0] tag, logic [8:0] pointer, int at);
            logic [255:0] data;
            data = '0;
            data[255:247] = pointer;
            void'(redirect(6'd63, checkpoint_with(pointer - 9'd5, 15'($urandom)), 4'b0000, 3'd4, at));
            void'(push_ckpt(6'd63, checkpoint_with(pointer - 9'd1, 15'($urandom)), 4'b0000, 3'd1, at + 2, 1'b0));
            void'(push_ckpt(tag, data, 4'($urandom), 3'd0, at + 3));
            return at + 3;
        endfunction

        function automatic group_item_t predicted(logic [5:0] tag, int count, logic taken);
            group_item_t group;
            group = new_group(tag);
            for (int lane = 0; lane < count; lane++)
                group = with_lane(group, lane, random47(), random47(), 3'd1, taken);
            group.pred = 4'b1111;
            return group;
        endfunction

        // a predicted taken branch, then the block's missed taken branch
        function automatic group_item_t missed_behind(logic [5:0] tag);
            group_item_t group;
            group = predicted(tag, 2, 1'b1);
            group.kind[5:3] = 3'd2;
            group.pred = 4'b0001;
            return group;
        endfunction

        // block 10 from a cleared checkpoint at the pointer, in one group of four predicted taken
        // branches and then, the given gaps apart, groups of a predicted and a missed taken branch (or
        // of no branch at all). fetch restarts from each history, the given latency after it reaches
        // the ports, with a marked write to tag 20 that appends count not-taken bits, and from the last
        // history with a write to tag 30. only that last write may be stored: a group of block 41 one
        // cycle after the first write is dropped, and four not-taken branches of block 30 must find
        // the last group's taken branch fifth newest in table 0. an earlier restart that was stored
        // would have put a not-taken bit there
        task automatic restart_per_group(int gaps [$], int latencies [$], bit empty, logic [2:0] count, logic [8:0] pointer,
                                         bit other_block, string what);
            int ids [$];
            int starts [$];
            int planned [$];
            int answers [$];
            int other;
            int probe;
            int t;
            logic [8:0] expected;

            t = cleared_checkpoint(6'd10, pointer, cycle + 2) + 1;
            starts.push_back(t);
            ids.push_back(push_group(predicted(6'd10, 4, 1'b1), t));
            foreach (gaps[n]) begin
                t += gaps[n];
                starts.push_back(t);
                ids.push_back(push_group(empty ? new_group(6'd10) : missed_behind(6'd10), t));
            end

            // one write a cycle, so a restart due beside the one ahead follows it
            foreach (ids[n]) begin
                int due;
                wait_history(ids[n]);
                due = history_cycle[ids[n]] + latencies[n];
                if (n > 0 && due <= planned[n - 1])
                    due = planned[n - 1] + 1;
                planned.push_back(due);
                if (n == ids.size() - 1) begin
                    answers.push_back(push_ckpt(6'd30, history_result[ids[n]], 4'($urandom), 3'd0, due));
                end else begin
                    answers.push_back(push_ckpt(6'd20, history_result[ids[n]], 4'b0000, count, due));
                    if (n == 0 && other_block)
                        other = push_group(missed(6'd41, 1'b0), due + 1);
                end
            end
            probe = push_group(predicted(6'd30, 4, 1'b0), planned[planned.size() - 1] + 1);
            run_until_idle(12);

            expected = pointer + 9'd4;
            foreach (ids[n]) begin
                expect_accept(group_cycle(ids[n]), starts[n], $sformatf("%s: group %0d", what, n));
                expect_accept(ckpt_cycle(answers[n]), planned[n], $sformatf("%s: restart from group %0d", what, n));
                expect_pointer(ids[n], expected, $sformatf("%s: group %0d", what, n));
                if (!empty)
                    expected += 9'd2;
            end
            if (!empty)
                expected -= 9'd2;
            if (other_block)
                expect_dropped(other, $sformatf("%s: block 41 after a superseded restart", what));
            expect_accept(group_cycle(probe), planned[planned.size() - 1] + 1, $sformatf("%s: block 30", what));
            expect_pointer(probe, expected + 9'd4, $sformatf("%s: block 30 from the last restart", what));
            expect_table0(probe, 5'b10000, $sformatf("%s: block 30 from the last restart", what));
        endtask

        // a group of block 10 and a back-end flush offset cycles later, so that the group's history
        // reaches the ports in the seven cycles after the flush and fetch ignores it. fetch restarts
        // after the flush from a checkpoint of its own, latency cycles after it, and that write is
        // stored although the group is within seven cycles of it. a write in the flush's own cycle
        // (latency 0) is taken before the flush, so it answers a superseded history and is dropped,
        // and a write in the next cycle restarts fetch
        task automatic restart_after_flush(int offset, int latency);
            logic [8:0] old_pointer;
            logic [8:0] new_pointer;
            int group_id;
            int probe;
            int t;

            old_pointer = 9'($urandom);
            new_pointer = 9'($urandom);
            t = cycle + 4;
            void'(redirect(6'd10, checkpoint_with(9'($urandom), 15'($urandom)), 4'($urandom), 3'd0, t - 3));
            void'(push_ckpt(6'd30, checkpoint_with(old_pointer, 15'($urandom)), 4'($urandom), 3'd0, t - 1, 1'b0));
            group_id = push_group(branches(6'd10, 4), t);
            push_flush(t + offset, 1'b0, 9'd0, 1'b0);
            void'(push_ckpt(6'd30, checkpoint_with(new_pointer, 15'($urandom)), 4'($urandom), 3'($urandom), t + offset + latency));
            if (latency == 0)
                void'(push_ckpt(6'd31, checkpoint_with(9'($urandom), 15'($urandom)), 4'($urandom), 3'($urandom), t + offset + 1));
            probe = push_group(branches(6'd30, 4), t + offset + (latency == 0 ? 2 : latency + 1));
            run_until_idle(12);
            expect_accept(group_cycle(group_id), t, "group ahead of a back-end flush");
            expect_true(history_result.exists(group_id), $sformatf("group %0d cycles ahead of a back-end flush: no history", offset));
            expect_pointer(probe, (latency == 0 ? old_pointer : new_pointer) + 9'd4,
                           $sformatf("restart %0d cycles after a back-end flush %0d cycles behind a group", latency, offset));
        endtask

        // a block reported in several groups, with fetch restarting after each history: two groups
        // 3 apart with restarts 1 cycle after each history, every gap of 2 to 6 cycles against every
        // restart latency of 1 to 3 cycles, latencies long enough that the first restart comes after
        // the second history, a second group with no branch, three groups, and restarts after a
        // back-end flush
        task automatic superseded_restarts();
            int index;

            restart_per_group('{3}, '{1, 1}, 1'b0, 3'd2, 9'd100, 1'b0, "block in two groups");
            index = 0;
            for (int gap = 2; gap <= 6; gap++)
                for (int first = 1; first <= 3; first++)
                    for (int second = 1; second <= 3; second++) begin
                        restart_per_group('{gap}, '{first, second}, 1'b0, 3'd2, 9'(120 + 13 * index), 1'b1,
                                          $sformatf("gap %0d, restarts after %0d and %0d", gap, first, second));
                        index++;
                    end
            restart_per_group('{2}, '{8, 8}, 1'b0, 3'd2, 9'd40, 1'b1, "restarts 8 cycles after histories 2 apart");
            restart_per_group('{3}, '{10, 10}, 1'b0, 3'd4, 9'd508, 1'b1, "restarts 10 cycles after histories 3 apart");
            restart_per_group('{6}, '{12, 12}, 1'b0, 3'd2, 9'd250, 1'b1, "restarts 12 cycles after histories 6 apart");
            restart_per_group('{3}, '{1, 1}, 1'b1, 3'd2, 9'd300, 1'b1, "second group with no branch, restart after 1");
            restart_per_group('{2}, '{2, 2}, 1'b1, 3'd2, 9'd310, 1'b1, "second group with no branch, restart after 2");
            restart_per_group('{6}, '{3, 3}, 1'b1, 3'd2, 9'd320, 1'b1, "second group with no branch, restart after 3");
            restart_per_group('{2, 2}, '{1, 1, 1}, 1'b0, 3'd2, 9'd330, 1'b1, "three groups 2 apart");
            restart_per_group('{3, 4}, '{2, 2, 2}, 1'b0, 3'd2, 9'd350, 1'b1, "three groups 3 and 4 apart");
            restart_per_group('{6, 6}, '{3, 3, 3}, 1'b0, 3'd2, 9'd370, 1'b1, "three groups 6 apart");
            restart_per_group('{2, 5}, '{3, 1, 2}, 1'b0, 3'd2, 9'd390, 1'b1, "three groups 2 and 5 apart");
            restart_per_group('{2, 3}, '{9, 9, 9}, 1'b0, 3'd2, 9'd410, 1'b1, "three groups, restarts 9 cycles after");
            for (int offset = 0; offset <= 6; offset += 3)
                for (int latency = 0; latency <= 3; latency++)
                    restart_after_flush(offset, latency);
        endtask

        // DR-3: the same branch reported again around its first report's write; exactly one entry
        // means that it holds way 0 and a later branch of the set takes way 1
        task automatic test_dup();
            start_up();
            write_all_checkpoints();
            for (int variant = 0; variant < 3; variant++) begin
                int repeats;
                repeats = variant == 2 ? 6 : 16;
                background_bank = variant == 1 ? 1 : -1;
                background_miss = 1'b1;
                for (int offset = 1; offset <= repeats; offset++) begin
                    logic [46:0] branch_pc;
                    logic [46:0] other_pc;
                    int set;
                    int t;
                    set = variant * 64 + offset;
                    branch_pc = pc_for(bench_key, 1, set, 12'h0a0);
                    other_pc = pc_for(bench_key, 1, set, 12'h0b0);
                    run_until_idle(2);
                    t = cycle + 2;
                    void'(push_group(one_branch(6'(offset), branch_pc, random47(), 3'd3), t));
                    if (variant == 2) begin
                        for (int again = 1; again <= offset + 4; again++)
                            void'(push_group(one_branch(6'(offset), branch_pc, random47(), 3'd3), t + again));
                    end else begin
                        void'(push_group(one_branch(6'(offset), branch_pc, random47(), 3'd3), t + offset));
                    end
                    run_until_idle(variant == 1 ? 40 : 20);
                    void'(push_group(one_branch(6'(offset), other_pc, random47(), 3'd4), 0));
                    run_until_idle(variant == 1 ? 40 : 20);
                    void'(push_lookup(lookup_hit_way(branch_pc, 1'b0), 0));
                    void'(push_lookup(lookup_hit_way(other_pc, 1'b1), 0));
                    run_until_idle(10);
                end
            end
            background_bank = -1;

            // bank 1 writes another branch every cycle around the first report's write, so the
            // recent-write history must still hold it when the second report enqueues. the first
            // report is written 7 cycles after its group, and a second report accepted 2 to 6 cycles
            // after the first reaches the filter from 3 cycles before to 1 cycle after that write
            for (int offset = 1; offset <= 6; offset++) begin
                logic [46:0] branch_pc;
                logic [46:0] other_pc;
                int set;
                int t;
                set = 192 + offset;
                branch_pc = pc_for(bench_key, 1, set, 12'h0a1);
                other_pc = pc_for(bench_key, 1, set, 12'h0b1);
                run_until_idle(2);
                t = cycle + 6;
                for (int n = -4; n < 16; n++) begin
                    group_item_t group;
                    group = one_branch(6'(offset), pc_for(bench_key, 1, 210 + (offset * 20 + n + 4) % 46, 12'h100 + 12'(offset * 20 + n + 4)),
                                       random47(), 3'd0);
                    if (n == 0 || n == offset)
                        group = with_lane(group, 1, branch_pc, random47(), 3'd3, 1'b1);
                    void'(push_group(group, t + n));
                end
                run_until_idle(20);
                void'(push_group(one_branch(6'(offset), other_pc, random47(), 3'd4), 0));
                run_until_idle(20);
                void'(push_lookup(lookup_hit_way(branch_pc, 1'b0), 0));
                void'(push_lookup(lookup_hit_way(other_pc, 1'b1), 0));
                run_until_idle(10);
            end
            // duplicates within a group: the same pc twice and an alias differing in pc[47:45]
            begin
                logic [46:0] pc_d;
                logic [46:0] alias_pc;
                group_item_t group;
                pc_d = pc_for(bench_key, 3, 140, 12'h0f0);
                alias_pc = pc_d ^ {3'b101, 44'd0};
                group = one_branch(6'd5, pc_d, random47(), 3'd1);
                group = with_lane(group, 1, alias_pc, random47(), 3'd1, 1'b1);
                group = with_lane(group, 2, pc_d, random47(), 3'd1, 1'b1);
                void'(push_group(group, 0));
                run_until_idle(12);
                allocate(pc_for(bench_key, 3, 140, 12'h0f1), random47(), 3'd0);
                void'(push_lookup(lookup_hit_way(pc_d, 1'b0), 0));
                void'(push_lookup(lookup_hit_way(alias_pc, 1'b0), 0));
                run_until_idle(10);
            end
            run(10);

            // every queue slot and recent-write entry of every bank against every lane
            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
            run_until_idle(8);
            for (int bank = 0; bank < 4; bank++) begin
                sweep_queue_duplicates(bank);
                sweep_recent_duplicates(bank, 1'b0);
                sweep_recent_duplicates(bank, 1'b1);
            end
        endtask

        // each set holds one entry, so the next branch of the set goes to way 1
        task automatic expect_single_entries(int bank, logic [7:0] sets [$], logic [11:0] tags [$]);
            logic [46:0] other_pc [$];

            for (int first = 0; first < sets.size(); first += 4) begin
                group_item_t group;
                group = new_group(6'($urandom));
                for (int lane = 0; lane < 4 && first + lane < sets.size(); lane++) begin
                    other_pc.push_back(pc_for(bench_key, bank, int'(sets[first + lane]), tags[first + lane] ^ 12'h0c0));
                    group = with_lane(group, lane, other_pc[first + lane], random47(), 3'($urandom % 7), 1'b1);
                end
                void'(push_group(group, 0));
            end
            run_until_idle(WQ_DEPTH + 16);

            foreach (sets[entry]) begin
                void'(push_lookup(lookup_hit_way(pc_for(bench_key, bank, int'(sets[entry]), tags[entry]), 1'b0), 0));
                void'(push_lookup(lookup_hit_way(other_pc[entry], 1'b1), 0));
            end
            run_until_idle(10);
        endtask

        // duplicates of queued entries. lookups hold the bank's port in 11 of every 15 cycles, so
        // the queue stays near the fillers' depth and each entry waits long enough to be reported
        // again on every lane, in groups three cycles apart that the intake filter never compares.
        // two laps of WQ_DEPTH entries in a row put an entry in every queue slot twice, the second
        // lap with the complement of the first lap's set and tag
        task automatic sweep_queue_duplicates(int bank);
            logic [7:0]  sets [$];
            logic [11:0] tags [$];
            int          ids [$];
            int          planned [$];
            int          start;
            int          t;

            for (int entry = 0; entry < 2 * WQ_DEPTH; entry++) begin
                logic [7:0]  set;
                logic [11:0] tag;
                set = 8'(entry % WQ_DEPTH);
                tag = 12'h300 | 12'(entry % WQ_DEPTH);
                sets.push_back(entry < WQ_DEPTH ? set : ~set);
                tags.push_back(entry < WQ_DEPTH ? tag : ~tag);
            end

            // lookups with a gap in four of every fifteen cycles
            start = cycle + 2;
            for (int n = 0; n < 6 + 15 * sets.size() / 4 + 10; n++)
                if (n % 15 != 2 && n % 15 != 6 && n % 15 != 10 && n % 15 != 14)
                    void'(push_lookup(lookup_miss(pc_for(bench_key, bank, 120 + int'($urandom % 64), 12'hf00 | 12'($urandom % 256))),
                                      start + n));

            // fillers
            t = start;
            for (int filler = 0; filler < 2; filler++) begin
                group_item_t group;
                group = new_group(6'($urandom));
                for (int lane = 0; lane < 4; lane++)
                    group = with_lane(group, lane, pc_for(bench_key, bank, 100 + 4 * filler + lane, 12'h7f0), random47(), 3'd0, 1'b1);
                ids.push_back(push_group(group, t));
                planned.push_back(t);
                t += 3;
            end

            // four new entries, then the same four once on each lane
            for (int batch = 0; batch < sets.size() / 4; batch++) begin
                for (int round = 0; round < 5; round++) begin
                    group_item_t group;
                    group = new_group(6'($urandom));
                    for (int lane = 0; lane < 4; lane++) begin
                        int entry;
                        entry = 4 * batch + (round == 0 ? lane : (lane + round - 1) % 4);
                        group = with_lane(group, lane, pc_for(bench_key, bank, int'(sets[entry]), tags[entry]), random47(),
                                          3'($urandom % 7), 1'b1);
                    end
                    ids.push_back(push_group(group, t));
                    planned.push_back(t);
                    t += 3;
                end
            end
            run_until_idle(WQ_DEPTH + 10);

            foreach (ids[n])
                expect_accept(group_cycle(ids[n]), planned[n], $sformatf("bank %0d queue duplicate group %0d", bank, n));
            expect_single_entries(bank, sets, tags);
        endtask

        // duplicates of recent writes. with no lookups an entry is written in the cycle after it is
        // queued, so with groups three cycles apart the queue is empty when a group reaches the bank,
        // and the entry of the group r + 1 places back is the rth newest write. each group brings
        // one new entry and repeats older ones on its other lanes, so every lane meets every age
        task automatic sweep_recent_duplicates(int bank, bit complement);
            localparam int GROUPS = 20;
            logic [7:0]  sets [$];
            logic [11:0] tags [$];
            int          ids [GROUPS];
            int          t;

            for (int entry = 0; entry < GROUPS; entry++) begin
                sets.push_back(complement ? ~(8'd32 + 8'(entry)) : 8'd32 + 8'(entry));
                tags.push_back(complement ? ~(12'h500 | 12'(entry)) : 12'h500 | 12'(entry));
            end

            t = cycle + 2;
            for (int index = 0; index < GROUPS; index++) begin
                group_item_t group;
                int fresh_lane;
                fresh_lane = index % 4;
                group = new_group(6'($urandom));
                for (int lane = 0; lane < 4; lane++) begin
                    int entry;
                    if (lane == fresh_lane) begin
                        entry = index;
                    end else begin
                        entry = index - 1 - ((lane - fresh_lane + 3) % 4 + index / 4) % 4;
                        if (entry < 0)
                            continue;
                    end
                    group = with_lane(group, lane, pc_for(bench_key, bank, int'(sets[entry]), tags[entry]), random47(),
                                      3'($urandom % 7), 1'b1);
                end
                ids[index] = push_group(group, t + 3 * index);
            end
            run_until_idle(12);

            for (int index = 0; index < GROUPS; index++)
                expect_accept(group_cycle(ids[index]), t + 3 * index, $sformatf("bank %0d recent duplicate group %0d", bank, index));
            expect_single_entries(bank, sets, tags);
        endtask

        // DR-5 and DR-10: flushes with a full queue, after which no pre-flush entry may hit. two
        // branches a set fill both ways, and the writes every cycle at high water meet the flush.
        // then the configuration packet cases
        task automatic test_config();
            logic [46:0] old_pc [96];
            logic [46:0] entry_pc [4];
            logic [46:0] entry_target [4];
            logic [2:0]  entry_kind [4];
            logic [46:0] lane_pc [4];
            logic [46:0] pc_d;
            group_item_t group;
            logic [21:0] old_key;
            logic [21:0] new_key;
            logic [46:0] recent_pc;
            logic [46:0] recent_target;

            start_up();
            write_all_checkpoints();

            // variant 2 sends two flushes back to back
            for (int variant = 0; variant < 3; variant++) begin
                int bank;
                bank = variant == 1 ? 1 : 2;
                old_key = bench_key;
                new_key = variant == 0 ? 22'h2b5c37 : bench_key;
                background_bank = bank;
                background_miss = 1'b0;
                run(10);
                for (int n = 0; n < 24; n++) begin
                    group_item_t group;
                    group = new_group(6'(n));
                    for (int lane = 0; lane < 4; lane++) begin
                        old_pc[n * 4 + lane] = pc_for(old_key, bank, n * 2 + lane / 2, 12'h0c0 + 12'(variant * 2 + lane % 2));
                        group = with_lane(group, lane, old_pc[n * 4 + lane], random47(), 3'($urandom % 7), 1'b1);
                    end
                    void'(push_group(group, 0));
                end
                if (variant == 0)
                    void'(push_group(config_packet(1'b1, new_key, 1'b0, 1'b0, 1'b1), 0));
                else if (variant == 1)
                    void'(push_group(config_packet(1'b0, 22'($urandom), 1'b0, 1'b0, 1'b1), 0));
                else begin
                    void'(push_group(config_packet(1'b0, 22'($urandom), 1'b0, 1'b0, 1'b1), 0));
                    void'(push_group(config_packet(1'b0, 22'($urandom), 1'b0, 1'b0, 1'b1), 0));
                end
                while (group_queue.size() > 0)
                    tick();
                run(WQ_DEPTH * (WAIT_LIMIT + 1) + 20);
                background_bank = -1;
                lookup_queue.delete();
                run_until_idle(10);

                // the pre-flush entries, looked up under the key in force and by pcs that alias them
                for (int slot = 0; slot < 96; slot++) begin
                    void'(push_lookup(lookup_miss(pc_for(new_key, bank, slot / 2, 12'h0c0 + 12'(variant * 2 + slot % 2))), 0));
                    void'(push_lookup(lookup_miss(old_pc[slot]), 0));
                end
                run_until_idle(10);

                // allocation under the key in force still works
                for (int slot = 0; slot < 4; slot++) begin
                    logic [46:0] pc;
                    logic [46:0] target;
                    pc = pc_for(new_key, bank, 200 + slot, 12'h0d0);
                    target = random47();
                    void'(push_group(one_branch(6'(slot), pc, target, 3'd2), 0));
                    run_until_idle(12);
                    void'(push_lookup(lookup_hit(pc, target, 3'd2), 0));
                end
                run_until_idle(10);
            end

            // DR-21: two flush packets leave the intake head in consecutive cycles while bank 0 holds
            // sixteen allocations behind lookups of those same branches, one every cycle. the first
            // few are written by the wait limit and hit, the rest are still queued at the flushes.
            // every lookup accepted once the packets have reached the bank must miss, through the
            // queue's drain and long after it
            begin
                logic [46:0] queued_pc [16];
                int          first;
                int          packet_ids [2];
                bit          written [16];
                int          written_count;
                int          t;

                t = cycle + 2;
                first = next_id;
                for (int slot = 0; slot < 16; slot++)
                    queued_pc[slot] = pc_for(bench_key, 0, 180 + slot, 12'h0e9);
                for (int n = 0; n < 300; n++)
                    void'(push_lookup(lookup_of(queued_pc[n % 16]), t + n));
                for (int n = 0; n < 4; n++) begin
                    group = new_group(6'(n));
                    for (int lane = 0; lane < 4; lane++)
                        group = with_lane(group, lane, queued_pc[n * 4 + lane], random47(), 3'd3, 1'b1);
                    void'(push_group(group, t + n));
                end
                packet_ids[0] = push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), t + 30);
                packet_ids[1] = push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), t + 31);
                run_until_idle(10);
                expect_accept(group_cycle(packet_ids[0]), t + 30, "first flush packet");
                expect_accept(group_cycle(packet_ids[1]), t + 31, "second flush packet");
                foreach (written[slot])
                    written[slot] = 1'b0;
                for (int n = 0; n < 300; n++) begin
                    if (lookup_cycle(first + n) < t + 30 && hit_of(first + n))
                        written[n % 16] = 1'b1;
                    if (lookup_cycle(first + n) >= t + 33 && hit_of(first + n))
                        fail($sformatf("lookup of a branch queued before two flushes hit, accepted in cycle %0d", lookup_cycle(first + n)));
                end
                written_count = 0;
                foreach (written[slot])
                    written_count += int'(written[slot]);
                expect_true(written_count > 0 && written_count < 16,
                            $sformatf("%0d of 16 queued branches were written before the flushes, expected some but not all", written_count));

                // reported again, each is allocated and hits
                for (int slot = 0; slot < 4; slot++) begin
                    logic [46:0] target;
                    target = random47();
                    allocate(queued_pc[slot], target, 3'd1);
                    void'(push_lookup(lookup_hit(queued_pc[slot], target, 3'd1), 0));
                end
                run_until_idle(10);
            end

            // a branch among the last writes before two back-to-back flushes is reported again and
            // must be allocated, since the flushes empty the record of recent writes
            recent_pc = pc_for(bench_key, 3, 230, 12'h0c8);
            recent_target = random47();
            allocate(recent_pc, random47(), 3'd0);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
            run_until_idle(8);
            allocate(recent_pc, recent_target, 3'd5);
            void'(push_lookup(lookup_hit(recent_pc, recent_target, 3'd5), 0));
            run_until_idle(10);

            // entries that the packet cases look up
            for (int slot = 0; slot < 4; slot++) begin
                entry_pc[slot] = pc_for(bench_key, slot, 240, 12'h0f5);
                entry_target[slot] = random47();
                entry_kind[slot] = 3'(slot);
                allocate(entry_pc[slot], entry_target[slot], entry_kind[slot]);
            end

            // configuration packet with lanes 1 to 3 valid: no allocation and no history
            for (int lane = 1; lane < 4; lane++)
                lane_pc[lane] = pc_for(bench_key, 0, 150 + lane, 12'h0f2);
            group = config_packet(1'b0, 22'd0, 1'b1, 1'b1, 1'b0);
            for (int lane = 1; lane < 4; lane++)
                group = with_lane(group, lane, lane_pc[lane], random47(), 3'd0, 1'b1);
            void'(push_group(group, 0));

            // lane 0 with the reserved type but not valid makes a branch group; the reserved type on a
            // valid lane 2 is no branch
            group = new_group(6'd6);
            group.kind[2:0] = 3'b111;
            group = with_lane(group, 1, pc_for(bench_key, 0, 160, 12'h0f3), random47(), 3'd2, 1'b1);
            group = with_lane(group, 2, pc_for(bench_key, 0, 161, 12'h0f3), random47(), 3'b111, 1'b1);
            void'(push_group(group, 0));
            run_until_idle(12);
            for (int lane = 1; lane < 4; lane++)
                void'(push_lookup(lookup_miss(lane_pc[lane]), 0));
            void'(push_lookup(lookup_hit_way(group.pc[93:47], 1'b0), 0));
            void'(push_lookup(lookup_miss(group.pc[140:94]), 0));
            run_until_idle(10);

            // disabled unit: lookups miss, reports allocate nothing; enabled again, entries are back
            pc_d = pc_for(bench_key, 2, 170, 12'h0f4);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b1, 1'b0, 1'b0), 0));
            run_until_idle(8);
            void'(push_lookup(lookup_miss(entry_pc[2]), 0));
            void'(push_group(one_branch(6'd7, pc_d, random47(), 3'd0), 0));
            run_until_idle(12);
            void'(push_group(config_packet(1'b0, 22'd0, 1'b1, 1'b1, 1'b0), 0));
            run_until_idle(8);
            void'(push_lookup(lookup_hit(entry_pc[2], entry_target[2], entry_kind[2]), 0));
            void'(push_lookup(lookup_miss(pc_d), 0));
            run_until_idle(10);

            // a key write without the flush bit still flushes
            void'(push_group(config_packet(1'b1, 22'd0, 1'b0, 1'b0, 1'b0), 0));
            run_until_idle(8);
            for (int bank = 0; bank < 4; bank++)
                void'(push_lookup(lookup_miss(entry_pc[bank]), 0));
            run_until_idle(10);
        endtask

        // allocate one branch at a time and wait for its write
        task automatic allocate(logic [46:0] pc, logic [46:0] target, logic [2:0] kind);
            void'(push_group(one_branch(6'($urandom), pc, target, kind), 0));
            run_until_idle(12);
        endtask

        // DR-7: replacement from empty sets, a hit and an allocation to one set in one cycle, two
        // allocations to one set back to back, and a lookup that hits both ways
        task automatic test_replace();
            logic [46:0] pc_a;
            logic [46:0] pc_b;
            logic [46:0] pc_c;
            logic [46:0] pc_d;
            logic [46:0] pc_e;
            logic [46:0] target_a;
            logic [46:0] target_b;
            int group_id;
            int lookup_id;
            int t;

            start_up();
            write_all_checkpoints();

            // fills from empty: way 0, way 1, then the older of the two goes
            pc_a = pc_for(bench_key, 3, 20, 12'h00a);
            pc_b = pc_for(bench_key, 3, 20, 12'h00b);
            pc_c = pc_for(bench_key, 3, 20, 12'h00c);
            allocate(pc_a, random47(), 3'd0);
            allocate(pc_b, random47(), 3'd1);
            allocate(pc_c, random47(), 3'd2);
            void'(push_lookup(lookup_miss(pc_a), 0));
            void'(push_lookup(lookup_hit_way(pc_b, 1'b1), 0));
            void'(push_lookup(lookup_hit_way(pc_c, 1'b0), 0));
            run_until_idle(10);

            // a hit on way 1 against the write of D into way 0 of one set. up to a lookup accepted
            // 4 cycles after the group, the write's replacement update comes later or wins the
            // cycle, so E evicts B. a lookup 5 cycles after compares after the write, so E evicts D
            for (int offset = 2; offset <= 5; offset++) begin
                int set;
                set = 30 + offset;
                pc_a = pc_for(bench_key, 3, set, 12'h01a);
                pc_b = pc_for(bench_key, 3, set, 12'h01b);
                pc_d = pc_for(bench_key, 3, set, 12'h01d);
                pc_e = pc_for(bench_key, 3, set, 12'h01e);
                allocate(pc_a, random47(), 3'd0);
                allocate(pc_b, random47(), 3'd0);
                t = cycle + 2;
                group_id = push_group(one_branch(6'd1, pc_d, random47(), 3'd5), t);
                lookup_id = push_lookup(lookup_hit_way(pc_b, 1'b1), t + offset);
                run_until_idle(12);
                expect_accept(group_cycle(group_id), t, "group of the same-cycle case");
                expect_accept(lookup_cycle(lookup_id), t + offset, "lookup of the same-cycle case");
                allocate(pc_e, random47(), 3'd6);
                if (offset <= 4) begin
                    void'(push_lookup(lookup_hit_way(pc_d, 1'b0), 0));
                    void'(push_lookup(lookup_miss(pc_b), 0));
                    void'(push_lookup(lookup_hit_way(pc_e, 1'b1), 0));
                end else begin
                    void'(push_lookup(lookup_miss(pc_d), 0));
                    void'(push_lookup(lookup_hit_way(pc_b, 1'b1), 0));
                    void'(push_lookup(lookup_hit_way(pc_e, 1'b0), 0));
                end
                run_until_idle(10);
            end

            // two allocations to one set back to back: into an empty set, into a full set from one
            // group, and into a full set from consecutive groups
            for (int variant = 0; variant < 3; variant++) begin
                int set;
                group_item_t group;
                set = 50 + variant;
                pc_a = pc_for(bench_key, 3, set, 12'h02a);
                pc_b = pc_for(bench_key, 3, set, 12'h02b);
                pc_d = pc_for(bench_key, 3, set, 12'h02d);
                pc_e = pc_for(bench_key, 3, set, 12'h02e);
                if (variant > 0) begin
                    allocate(pc_a, random47(), 3'd0);
                    allocate(pc_b, random47(), 3'd0);
                end
                t = cycle + 2;
                if (variant < 2) begin
                    group = one_branch(6'd2, pc_d, random47(), 3'd1);
                    group = with_lane(group, 1, pc_e, random47(), 3'd1, 1'b1);
                    void'(push_group(group, t));
                end else begin
                    void'(push_group(one_branch(6'd2, pc_d, random47(), 3'd1), t));
                    void'(push_group(one_branch(6'd2, pc_e, random47(), 3'd1), t + 1));
                end
                run_until_idle(12);
                void'(push_lookup(lookup_hit_way(pc_d, 1'b0), 0));
                void'(push_lookup(lookup_hit_way(pc_e, 1'b1), 0));
                if (variant > 0) begin
                    void'(push_lookup(lookup_miss(pc_a), 0));
                    void'(push_lookup(lookup_miss(pc_b), 0));
                end
                run_until_idle(10);
            end

            // one tag in both ways: the branch is reported again once its first write has left the
            // recent-write history. back-to-back lookups all return the newer way
            pc_a = pc_for(bench_key, 3, 60, 12'h03a);
            target_a = random47();
            target_b = random47();
            allocate(pc_a, target_a, 3'd1);
            for (int set = 61; set < 66; set++)
                allocate(pc_for(bench_key, 3, set, 12'h03b), random47(), 3'd0);
            allocate(pc_a, target_b, 3'd4);
            for (int n = 0; n < 3; n++) begin
                lookup_item_t item;
                item = lookup_hit(pc_a, target_b, 3'd4);
                item.check_way = 1'b1;
                item.way = 1'b1;
                void'(push_lookup(item, 0));
            end
            run_until_idle(10);

            sweep_sets();
        endtask

        // DR-20: a lookup of X loses the port to a forced write and misses, decode reports X again
        // with a new target, and the allocation fills the other way of the set. every later lookup
        // of X must return the new target from the newer way. the write is forced by the
        // wait limit (variant 0) or by a queue filled to high water (variant 1). in variant 2 the
        // other way holds W and X's first copy sits in way 1, so the new copy evicts W from way 0
        task automatic test_both_ways();
            logic [46:0] pc_x;
            logic [46:0] pc_w;
            logic [46:0] pc_y;
            logic [46:0] target_old;
            logic [46:0] target_new;
            logic        old_way;
            int          first;
            int          lookups;
            int          misses;
            int          t;

            start_up();
            write_all_checkpoints();

            for (int variant = 0; variant < 3; variant++) begin
                int bank;
                int set;
                bank = 0;
                set = 70 + variant;
                pc_x = pc_for(bench_key, bank, set, 12'h05a);
                pc_w = pc_for(bench_key, bank, set, 12'h05b);
                pc_y = pc_for(bench_key, bank, set, 12'h05c);
                target_old = random47();
                target_new = random47();
                old_way = variant == 2;

                // first copy of X, then four writes to other sets to push it out of the recent writes
                if (variant == 2)
                    allocate(pc_w, random47(), 3'd0);
                allocate(pc_x, target_old, 3'd4);
                for (int filler = 0; filler < 4; filler++)
                    allocate(pc_for(bench_key, bank, 90 + filler, 12'h050 + 12'(variant)), random47(), 3'd0);

                // lookups of X every cycle against allocations to other sets of the bank
                t = cycle + 2;
                first = next_id;
                lookups = variant == 1 ? 80 : 30;
                for (int n = 0; n < lookups; n++)
                    void'(push_lookup(lookup_of(pc_x), t + n));
                for (int n = 0; n < (variant == 1 ? 6 : 1); n++) begin
                    group_item_t group;
                    group = new_group(6'(n));
                    for (int lane = 0; lane < (variant == 1 ? 4 : 1); lane++)
                        group = with_lane(group, lane, pc_for(bench_key, bank, 100 + n * 4 + lane, 12'h054 + 12'(variant)),
                                          random47(), 3'd0, 1'b1);
                    void'(push_group(group, t));
                end
                run_until_idle(10);
                misses = 0;
                for (int n = 0; n < lookups; n++) begin
                    if (!hit_of(first + n))
                        misses++;
                    else if (lookup_result[first + n].target != target_old || lookup_result[first + n].way != old_way)
                        fail($sformatf("lookup %0d of X before its second report returned way %0d target %0h", first + n,
                                       lookup_result[first + n].way, {lookup_result[first + n].target, 1'b0}));
                end
                expect_true(misses > 0, "no lookup of X lost the port to a forced write");

                // decode reports X again with the new target
                allocate(pc_x, target_new, 3'd4);

                // the newer copy is returned every time, back to back and spread out
                for (int n = 0; n < 8; n++) begin
                    lookup_item_t item;
                    item = lookup_hit(pc_x, target_new, 3'd4);
                    item.check_way = 1'b1;
                    item.way = !old_way;
                    void'(push_lookup(item, n < 4 ? 0 : cycle + 4 * n));
                end
                run_until_idle(10);

                // W lost its way to the second copy, and the stale copy never answers again: a new
                // branch Y takes its way and X keeps the new target
                if (variant == 2)
                    void'(push_lookup(lookup_miss(pc_w), 0));
                allocate(pc_y, random47(), 3'd2);
                begin
                    lookup_item_t item;
                    item = lookup_hit(pc_x, target_new, 3'd4);
                    item.check_way = 1'b1;
                    item.way = !old_way;
                    void'(push_lookup(item, 0));
                    void'(push_lookup(lookup_hit_way(pc_y, old_way), 0));
                end
                run_until_idle(10);
            end
        endtask

        // X, Y and Z of one set in one group are written in three consecutive cycles, Z replacing X
        function automatic group_item_t three_of_set(logic [46:0] pc [3], logic [46:0] target [3]);
            group_item_t group;
            group = new_group(6'd3);
            for (int lane = 0; lane < 3; lane++)
                group = with_lane(group, lane, pc[lane], target[lane], 3'd1, 1'b1);
            return group;
        endfunction

        // after a flush, X, Y and Z of one set are written in three consecutive cycles, and the bank
        // takes no other write. 100 cycles later a lookup of X misses and decode reports X again. the
        // record of writes holds X for the 32 cycles after its write only, so the report is allocated
        // and X replaces Y, the older of Y and Z. three such rounds run 110 cycles apart on banks 0 to
        // 2. then the bound on bank 3 and bank 0: a report enqueued 32 cycles after X's write is
        // dropped and one enqueued 33 cycles after is allocated. X is written 6 cycles after its group
        // and a report is enqueued 5 cycles after its own
        task automatic test_record_age();
            logic [46:0] pc [3][3];
            logic [46:0] target [3][3];
            logic [46:0] target_new [3];
            int ids [12];
            int t;

            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
            run_until_idle(8);
            t = cycle + 2;
            for (int round = 0; round < 3; round++) begin
                for (int lane = 0; lane < 3; lane++) begin
                    pc[round][lane] = pc_for(bench_key, round, 100 + round, 12'h0a0 + 12'(lane));
                    target[round][lane] = random47();
                end
                target_new[round] = random47();
                ids[2 * round] = push_group(three_of_set(pc[round], target[round]), t + 110 * round);
                void'(push_lookup(lookup_miss(pc[round][0]), t + 110 * round + 100));
                ids[2 * round + 1] = push_group(one_branch(6'd3, pc[round][0], target_new[round], 3'd4), t + 110 * round + 106);
            end
            run_until_idle(12);
            for (int round = 0; round < 3; round++) begin
                lookup_item_t item;
                expect_accept(group_cycle(ids[2 * round]), t + 110 * round, $sformatf("round %0d: X, Y and Z", round));
                expect_accept(group_cycle(ids[2 * round + 1]), t + 110 * round + 106, $sformatf("round %0d: report of X", round));
                item = lookup_hit(pc[round][0], target_new[round], 3'd4);
                item.check_way = 1'b1;
                item.way = 1'b1;
                void'(push_lookup(item, 0));
                void'(push_lookup(lookup_miss(pc[round][1]), 0));
                item = lookup_hit(pc[round][2], target[round][2], 3'd1);
                item.check_way = 1'b1;
                item.way = 1'b0;
                void'(push_lookup(item, 0));
            end
            run_until_idle(10);

            // reports enqueued 32 and 33 cycles after X's write
            for (int late = 0; late < 2; late++) begin
                int bank;
                lookup_item_t item;
                bank = late == 0 ? 3 : 0;
                for (int lane = 0; lane < 3; lane++) begin
                    pc[late][lane] = pc_for(bench_key, bank, 110 + late, 12'h0a0 + 12'(lane));
                    target[late][lane] = random47();
                end
                target_new[late] = random47();
                void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
                run_until_idle(8);
                t = cycle + 2;
                ids[6] = push_group(three_of_set(pc[late], target[late]), t);
                ids[7] = push_group(one_branch(6'd3, pc[late][0], target_new[late], 3'd4), t + 33 + late);
                run_until_idle(12);
                expect_accept(group_cycle(ids[6]), t, "X, Y and Z at the bound");
                expect_accept(group_cycle(ids[7]), t + 33 + late, $sformatf("report of X enqueued %0d cycles after its write", 32 + late));
                if (late == 0) begin
                    void'(push_lookup(lookup_miss(pc[late][0]), 0));
                    void'(push_lookup(lookup_hit_way(pc[late][1], 1'b1), 0));
                end else begin
                    item = lookup_hit(pc[late][0], target_new[late], 3'd4);
                    item.check_way = 1'b1;
                    item.way = 1'b1;
                    void'(push_lookup(item, 0));
                    void'(push_lookup(lookup_miss(pc[late][1]), 0));
                end
                void'(push_lookup(lookup_hit_way(pc[late][2], 1'b0), 0));
                run_until_idle(10);
            end

            // lookups every cycle hold bank 1's port, so X waits WAIT_LIMIT cycles and is written 14
            // cycles after its group, the cycle in which its second report is enqueued. the entry is
            // still queued then, so the report is dropped and X keeps way 0 and its first target
            begin
                logic [46:0] pc_x;
                logic [46:0] target_x;
                lookup_item_t item;
                pc_x = pc_for(bench_key, 1, 120, 12'h0a4);
                target_x = random47();
                t = cycle + 2;
                for (int n = 0; n < 24; n++)
                    void'(push_lookup(lookup_of(pc_for(bench_key, 1, 130 + n, 12'h0a5)), t + n));
                ids[8] = push_group(one_branch(6'd3, pc_x, target_x, 3'd1), t);
                ids[9] = push_group(one_branch(6'd3, pc_x, random47(), 3'd4), t + 6 + WAIT_LIMIT - 5);
                run_until_idle(12);
                expect_accept(group_cycle(ids[8]), t, "X behind lookups");
                expect_accept(group_cycle(ids[9]), t + 6 + WAIT_LIMIT - 5, "report of X enqueued in its write's cycle");
                item = lookup_hit(pc_x, target_x, 3'd1);
                item.check_way = 1'b1;
                item.way = 1'b0;
                void'(push_lookup(item, 0));
                run_until_idle(10);
            end
        endtask

        // every set of every bank, emptied by a flush: A and B fill way 0 and way 1, C evicts way 0
        // with the replacement bit at 0, hits on B then C leave it at 1, and D evicts way 1
        task automatic sweep_sets();
            logic [46:0] entry_pc [4][4][256];
            logic [46:0] entry_target [4][4][256];
            logic [2:0]  entry_kind [4][4][256];

            void'(push_group(config_packet(1'b0, 22'd0, 1'b0, 1'b0, 1'b1), 0));
            run_until_idle(8);

            for (int entry = 0; entry < 4; entry++) begin
                for (int set = 0; set < 256; set++) begin
                    group_item_t group;
                    group = new_group(6'(set % 64));
                    for (int bank = 0; bank < 4; bank++) begin
                        entry_pc[entry][bank][set] = pc_for(bench_key, bank, set, 12'h400 + 12'(entry));
                        entry_target[entry][bank][set] = random47();
                        entry_kind[entry][bank][set] = 3'($urandom % 7);
                        group = with_lane(group, bank, entry_pc[entry][bank][set], entry_target[entry][bank][set],
                                          entry_kind[entry][bank][set], 1'b1);
                    end
                    void'(push_group(group, 0));
                end
                run_until_idle(12);

                // survivors of the eviction just made
                if (entry >= 2) begin
                    for (int set = 0; set < 256; set++) begin
                        for (int bank = 0; bank < 4; bank++) begin
                            lookup_item_t item;
                            item = lookup_hit(entry_pc[entry - 1][bank][set], entry_target[entry - 1][bank][set],
                                              entry_kind[entry - 1][bank][set]);
                            item.check_way = 1'b1;
                            item.way = entry == 2;
                            void'(push_lookup(item, 0));
                            item = lookup_hit(entry_pc[entry][bank][set], entry_target[entry][bank][set],
                                              entry_kind[entry][bank][set]);
                            item.check_way = 1'b1;
                            item.way = entry == 3;
                            void'(push_lookup(item, 0));
                        end
                    end
                    run_until_idle(10);
                end
            end
        endtask

        // DR-8 and the interface cases at the ports
        task automatic test_latency();
            logic [46:0] entry_pc [4][8];
            logic [46:0] entry_target [4][8];
            logic [2:0]  entry_kind [4][8];
            logic [46:0] pc_p;
            logic [46:0] pc_d;
            logic [46:0] target_p;
            logic [46:0] target_d;
            int ids [8];
            int first;
            int misses;
            int t;
            group_item_t group;

            start_up();
            write_all_checkpoints();
            for (int bank = 0; bank < 4; bank++) begin
                group = new_group(6'(bank));
                for (int slot = 0; slot < 8; slot++) begin
                    entry_pc[bank][slot] = pc_for(bench_key, bank, 100 + slot, 12'h0d0 + 12'(slot));
                    entry_target[bank][slot] = random47();
                    entry_kind[bank][slot] = 3'(slot % 7);
                    group = new_group(6'(bank));
                    group = with_lane(group, 0, entry_pc[bank][slot], entry_target[bank][slot], entry_kind[bank][slot], 1'b1);
                    void'(push_group(group, 0));
                end
            end
            run_until_idle(30);

            // back-to-back lookups to far and near banks in turn
            for (int n = 0; n < 400; n++) begin
                int bank;
                int slot;
                bank = n % 4 == 0 ? 0 : n % 4 == 1 ? 3 : n % 4 == 2 ? 1 : 2;
                slot = int'($urandom % 8);
                if (chance(70))
                    void'(push_lookup(lookup_hit(entry_pc[bank][slot], entry_target[bank][slot], entry_kind[bank][slot]), 0));
                else
                    void'(push_lookup(lookup_miss(pc_for(bench_key, bank, int'($urandom % 256), {4'he, 8'($urandom)})), 0));
            end
            run_until_idle(10);

            // a lookup and a write to bank 1 in one cycle: the lookup takes the port and D waits,
            // so a lookup of D in the next cycle still misses
            pc_p = entry_pc[1][0];
            target_p = entry_target[1][0];
            pc_d = pc_for(bench_key, 1, 111, 12'h0e1);
            target_d = random47();
            t = cycle + 2;
            ids[0] = push_group(one_branch(6'd3, pc_d, target_d, 3'd2), t);
            ids[1] = push_lookup(lookup_hit(pc_p, target_p, entry_kind[1][0]), t + 4);
            ids[2] = push_lookup(lookup_miss(pc_d), t + 5);
            ids[3] = push_lookup(lookup_hit(pc_d, target_d, 3'd2), t + 8);
            run_until_idle(10);
            expect_accept(group_cycle(ids[0]), t, "group beside a lookup");
            expect_accept(lookup_cycle(ids[1]), t + 4, "lookup in the write's cycle");
            expect_accept(lookup_cycle(ids[2]), t + 5, "lookup of a queued allocation");

            // lookups of P every cycle: D waits WAIT_LIMIT cycles, then its write takes the port and
            // exactly the lookup accepted 12 cycles after the group misses
            pc_d = pc_for(bench_key, 1, 112, 12'h0e2);
            t = cycle + 2;
            first = next_id;
            for (int n = 0; n < 30; n++)
                void'(push_lookup(lookup_of(pc_p), t + n));
            void'(push_group(one_branch(6'd3, pc_d, random47(), 3'd2), t));
            run_until_idle(10);
            misses = 0;
            for (int n = 0; n < 30; n++) begin
                if (!hit_of(first + n)) begin
                    misses++;
                    if (lookup_cycle(first + n) != t + 6 + WAIT_LIMIT - 2)
                        fail($sformatf("forced miss on the lookup accepted in cycle %0d, expected %0d", lookup_cycle(first + n), t + 6 + WAIT_LIMIT - 2));
                end
            end
            expect_true(misses == 1, $sformatf("%0d forced misses for one waiting write, expected 1", misses));
            void'(push_lookup(lookup_hit_way(pc_d, 1'b0), 0));
            run_until_idle(10);

            // fourteen allocations under lookups every cycle: each one drains by taking the port once
            first = next_id;
            for (int n = 0; n < 200; n++)
                void'(push_lookup(lookup_of(pc_p), 0));
            for (int n = 0; n < 4; n++) begin
                group = new_group(6'd4);
                for (int lane = 0; lane < (n == 3 ? 2 : 4); lane++)
                    group = with_lane(group, lane, pc_for(bench_key, 1, 120 + n * 4 + lane, 12'h0e3), random47(), 3'd0, 1'b1);
                void'(push_group(group, cycle + 5));
            end
            run_until_idle(10);
            misses = 0;
            for (int n = 0; n < 200; n++)
                if (!hit_of(first + n))
                    misses++;
            expect_true(misses == 14, $sformatf("%0d forced misses for fourteen writes, expected 14", misses));

        endtask

    endclass

    Bench bench;

    // one cycle: compare at the falling edge, then drive the next inputs. cycles are counted by
    // rising edges, since a start with clk at 1 gives a falling edge at time 0
    event cycle_done;
    int   rising_edges;

    always @(posedge clk)
        rising_edges++;

    always @(negedge clk) if (rising_edges > cycle) begin
        cycle = rising_edges;
        if (cycle >= 3) begin
            bench.compare_outputs();
            bench.check_outputs();
        end
        if (model.model_errors > 0 && errors == 0)
            bench.fail("the reference model flagged an error");
        bench.drive();
        if (cycle >= trace_from && cycle <= trace_to)
            $display("TRACE %0d rst %b | dec v%b r%b/%b lanes %b type %h dir %b tag %0d | ck v%b r%b tag %0d | fl %b | lk v%b r%b | hist %b/%b tag %0d/%0d cnt %0d/%0d | rsp %b/%b hit %b/%b",
                     cycle, rst_n, dec_valid, dec_ready, model_dec_ready, dec_lane_valid, dec_type, dec_dir, dec_tag,
                     ckpt_wr_valid, ckpt_wr_ready, ckpt_wr_tag, be_flush_valid, lkp_req_valid, lkp_req_ready,
                     hist_valid, model_hist_valid, hist_tag, model_hist_tag, hist_count, model_hist_count,
                     lkp_rsp_valid, model_lkp_rsp_valid, lkp_rsp_hit, model_lkp_rsp_hit);
        if (cycle >= watchdog_cycles) begin
            $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
            $display("BENCH FAIL");
            $finish;
        end
        -> cycle_done;
    end

    initial begin
        int seed;

        cycle = 0;
        rising_edges = 0;
        errors = 0;
        printed_errors = 0;
        mismatches = 0;
        next_id = 1;
        lookup_offer_pct = 100;
        group_offer_pct = 100;
        ckpt_offer_pct = 100;
        flush_pct = 0;
        junk = 1'b0;
        random_mode = 1'b0;
        answer_pct = 0;
        switch_pct = 50;
        answer_latency = 3;
        pin_bank = -1;
        background_bank = -1;
        background_miss = 1'b0;
        stat_bank = 2;
        enable_restore = -1;
        pool_size = 0;
        recent_taken_count = 0;
        block_tag = '0;
        bench_key = '0;
        total_lookups = 0;
        total_lookup_hits = 0;
        total_allocs = 0;
        total_allocs_unpinned = 0;
        total_groups = 0;
        total_hist_branches = 0;
        total_histories = 0;
        ready_low_run = 0;
        ready_low_max = 0;
        ready_low_cycles = 0;
        foreach (tag_defined[tag])
            tag_defined[tag] = 1'b0;
        restart_pending = 1'b0;
        chain_valid = 1'b0;
        chain_tag = '0;
        chain_pointer = '0;
        rebuild_cycle = -HISTORY_LATENCY - 2;
        flush_cycle = -HISTORY_LATENCY - 2;
        foreach (checkpoint_pointer[tag])
            checkpoint_pointer[tag] = '0;
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        lkp_req_valid = 1'b0;
        lkp_req_pc = '0;
        ckpt_wr_valid = 1'b0;
        ckpt_wr_tag = '0;
        ckpt_wr_data = '0;
        ckpt_wr_bits = '0;
        ckpt_wr_count = '0;
        ckpt_wr_restart = 1'b0;
        dec_valid = 1'b0;
        dec_lane_valid = '0;
        dec_pc = '0;
        dec_target = '0;
        dec_type = '0;
        dec_dir = '0;
        dec_pred = '0;
        dec_tag = '0;
        be_flush_valid = 1'b0;
        be_flush_fix = 1'b0;
        be_flush_pos = '0;
        be_flush_dir = 1'b0;

        period_ns = 1.111;
        void'($value$plusargs("period_ns=%f", period_ns));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        test_name = "random";
        void'($value$plusargs("test=%s", test_name));
        watchdog_cycles = 60000;
        trace_from = 0;
        trace_to = -1;
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));

        bench = new;
        clk = 1'b0;
        fork
            forever #(period_ns / 2.0) clk = !clk;
        join_none

        case (test_name)
            "workload": bench.test_workload();
            "random":   bench.test_random(seed);
            "reset":    bench.test_reset();
            "drain":    bench.test_drain();
            "chain":    bench.test_chain();
            "rebuild":  bench.test_rebuild();
            "dup":      bench.test_dup();
            "config":   bench.test_config();
            "replace":  begin
                bench.test_replace();
                bench.test_both_ways();
                bench.test_record_age();
            end
            "latency":  bench.test_latency();
            default: bench.fail($sformatf("unknown test %s", test_name));
        endcase

        $display("test %s: %0d cycles, %0d lookups (%0d hits), %0d groups (%0d rebuilt), %0d allocation reports, %0d mismatches, %0d errors",
                 test_name, cycle, total_lookups, total_lookup_hits, total_groups, total_histories, total_allocs, mismatches, errors);
        if (model.model_errors > 0)
            $display("ERROR: the reference model flagged %0d errors", model.model_errors);
        if (errors == 0 && mismatches == 0 && model.model_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
