`timescale 1ns/1ps

module btb_model #(
    parameter int WQ_DEPTH = 24
) (
    input  logic         clk,
    input  logic         lkp_req_valid,
    input  logic [47:1]  lkp_req_pc,
    output logic         lkp_req_ready,
    output logic         lkp_rsp_valid,
    output logic         lkp_rsp_hit,
    output logic         lkp_rsp_way,
    output logic [2:0]   lkp_rsp_type,
    output logic [1:0]   lkp_rsp_hyst,
    output logic [47:1]  lkp_rsp_target,
    input  logic         ckpt_wr_valid,
    input  logic [5:0]   ckpt_wr_tag,
    input  logic [255:0] ckpt_wr_data,
    input  logic [3:0]   ckpt_wr_bits,
    input  logic [2:0]   ckpt_wr_count,
    input  logic         ckpt_wr_restart,
    output logic         ckpt_wr_ready,
    output logic         hist_valid,
    output logic [5:0]   hist_tag,
    output logic [255:0] hist_data,
    output logic [3:0]   hist_bits,
    output logic [2:0]   hist_count,
    input  logic         dec_valid,
    input  logic [3:0]   dec_lane_valid,
    input  logic [187:0] dec_pc,
    input  logic [187:0] dec_target,
    input  logic [11:0]  dec_type,
    input  logic [3:0]   dec_dir,
    input  logic [3:0]   dec_pred,
    input  logic [5:0]   dec_tag,
    output logic         dec_ready,
    input  logic         be_flush_valid,
    input  logic         be_flush_fix,
    input  logic [8:0]   be_flush_pos,
    input  logic         be_flush_dir,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);

    localparam int HIGH_WATER = WQ_DEPTH - 4;
    localparam int WAIT_LIMIT = 8;
    localparam int RECENT_WRITES = 4;
    localparam int RECORD_CYCLES = 32;
    localparam int INTAKE_DEPTH = 4;
    localparam int HISTORY_LATENCY = 7;
    localparam int HISTORY_LENGTH [8] = '{5, 9, 15, 26, 44, 76, 130, 223};

    typedef struct packed {
        logic [3:0]   lane_valid;
        logic [187:0] pc;
        logic [187:0] target;
        logic [11:0]  kind;
        logic [3:0]   dir;
        logic [3:0]   pred;
        logic [5:0]   tag;
    } group_t;

    // one router or broadcast stage, also the bank input register
    typedef struct packed {
        logic         valid;
        logic         flush;
        logic [3:0]   mask;
        logic [39:0]  index;
        logic [47:0]  tag;
        logic [11:0]  kind;
        logic [187:0] target;
    } route_t;

    typedef struct packed {
        logic [7:0]  set;
        logic [11:0] tag;
        logic [2:0]  kind;
        logic [46:0] target;
        logic        stale;
    } entry_t;

    // life counts the enqueue cycles for which the write still counts
    typedef struct packed {
        logic        valid;
        logic [5:0]  life;
        logic [7:0]  set;
        logic [11:0] tag;
    } recent_t;

    typedef struct packed {
        logic        valid;
        logic        forced;
        logic [7:0]  set;
        logic [11:0] tag;
        logic [63:0] word0;
        logic [63:0] word1;
    } compare_t;

    typedef struct packed {
        logic        valid;
        logic        hit;
        logic        way;
        logic [2:0]  kind;
        logic [1:0]  hyst;
        logic [46:0] target;
    } response_t;

    typedef struct packed {
        logic         valid;
        logic [5:0]   tag;
        logic [255:0] data;
        logic [3:0]   bits;
        logic [2:0]   count;
    } history_t;

    // reset pipeline, high when out of reset
    logic reset_stage1;
    logic reset_stage2;
    logic reset_stage3;

    // top configuration and intake
    logic [21:0] key;
    logic        enable;
    int          credits [4];
    logic        intake_valid;
    group_t      intake;
    group_t      fifo [INTAKE_DEPTH];
    int          fifo_count;
    route_t      router;
    route_t      broadcast;
    logic        dec_ready_reg;
    logic        lookup_ready_reg;
    logic        ckpt_ready_reg;

    // top lookup stages
    logic        lookup_valid;
    logic [47:1] lookup_pc;
    logic        track_valid [2:4];
    logic        track_disabled [2:4];
    response_t   response_reg;

    // banks
    route_t      bank_input [4];
    entry_t      queue [4][WQ_DEPTH];
    int          queue_count [4];
    logic        way_valid [4][2][256];
    logic        replace [4][256];
    int          wait_count [4];
    recent_t     recent [4][RECENT_WRITES];
    int          credit_count [4];
    logic [63:0] sram [4][2][256];
    logic        lookup_in_valid [4];
    logic [7:0]  lookup_in_set [4];
    logic [11:0] lookup_in_tag [4];
    compare_t    compare [4];
    response_t   bank_response [4];

    // history
    logic [255:0] checkpoint [64];
    logic         checkpoint_written [64];
    logic [511:0] ghb;
    logic         chain_valid;
    logic         restart_pending;
    int           rebuild_window;
    logic [5:0]   chain_tag;
    logic [255:0] chain_state;
    history_t     history_pipe [1:HISTORY_LATENCY];

    int model_errors;

    function automatic logic [9:0] hash_index(logic [47:1] pc, logic [21:0] hash_key);
        return pc[10:1] ^ pc[20:11] ^ hash_key[9:0];
    endfunction

    function automatic logic [11:0] hash_tag(logic [47:1] pc, logic [21:0] hash_key);
        return pc[32:21] ^ pc[44:33] ^ hash_key[21:10];
    endfunction

    function automatic logic [1:0] hysteresis(logic [2:0] kind);
        case (kind)
            3'd0: return 2'b01;
            3'd1, 3'd2: return 2'b11;
            default: return 2'b10;
        endcase
    endfunction

    function automatic logic [46:0] lane_pc(group_t group, int lane);
        return group.pc[47*lane +: 47];
    endfunction

    function automatic logic [46:0] lane_target(group_t group, int lane);
        return group.target[47*lane +: 47];
    endfunction

    function automatic logic [2:0] lane_kind(group_t group, int lane);
        return group.kind[3*lane +: 3];
    endfunction

    function automatic logic is_config(group_t group);
        return group.lane_valid[0] && group.kind[2:0] == 3'b111;
    endfunction

    // command bits sit in lane 0 target[4:1], which is bit 3..0 of the packed bus
    function automatic logic config_flushes(group_t group);
        return group.target[0] || group.target[3];
    endfunction

    function automatic logic [9:0] fold10(logic [9:0] fold, logic branch, logic outgoing, int shift);
        logic [9:0] result;
        result = {fold[8:0], fold[9]};
        result[0] = result[0] ^ branch;
        result[shift] = result[shift] ^ outgoing;
        return result;
    endfunction

    function automatic logic [8:0] fold9(logic [8:0] fold, logic branch, logic outgoing, int shift);
        logic [8:0] result;
        result = {fold[7:0], fold[8]};
        result[0] = result[0] ^ branch;
        result[shift] = result[shift] ^ outgoing;
        return result;
    endfunction

    function automatic logic stage_holds(route_t stage, logic [9:0] index, logic [11:0] tag);
        if (!stage.valid || stage.flush)
            return 1'b0;
        for (int lane = 0; lane < 4; lane++)
            if (stage.mask[lane] && stage.index[10*lane +: 10] == index && stage.tag[12*lane +: 12] == tag)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic reset_state();
        key = '0;
        enable = 1'b1;
        intake_valid = 1'b0;
        intake = '0;
        fifo_count = 0;
        router = '0;
        broadcast = '0;
        dec_ready_reg = 1'b0;
        lookup_ready_reg = 1'b0;
        ckpt_ready_reg = 1'b0;
        lookup_valid = 1'b0;
        lookup_pc = '0;
        response_reg = '0;
        for (int stage = 2; stage <= 4; stage++) begin
            track_valid[stage] = 1'b0;
            track_disabled[stage] = 1'b0;
        end
        for (int bank = 0; bank < 4; bank++) begin
            credits[bank] = WQ_DEPTH;
            bank_input[bank] = '0;
            queue_count[bank] = 0;
            wait_count[bank] = 0;
            credit_count[bank] = 0;
            lookup_in_valid[bank] = 1'b0;
            lookup_in_set[bank] = '0;
            lookup_in_tag[bank] = '0;
            compare[bank] = '0;
            bank_response[bank] = '0;
            for (int slot = 0; slot < RECENT_WRITES; slot++)
                recent[bank][slot] = '0;
            for (int set = 0; set < 256; set++) begin
                way_valid[bank][0][set] = 1'b0;
                way_valid[bank][1][set] = 1'b0;
                replace[bank][set] = 1'b0;
            end
        end
        ghb = '0;
        chain_valid = 1'b0;
        restart_pending = 1'b0;
        rebuild_window = 0;
        chain_tag = '0;
        chain_state = '0;
        for (int stage = 1; stage <= HISTORY_LATENCY; stage++)
            history_pipe[stage] = '0;

        // the checkpoint store keeps its words, but they are undefined after reset
        for (int tag = 0; tag < 64; tag++)
            checkpoint_written[tag] = 1'b0;
    endtask

    // history rebuild, in acceptance order: group, checkpoint write, back-end flush. While a
    // restart is pending, only the held block goes on, unmarked checkpoint writes are dropped, and
    // so is a marked one that answers a superseded history
    task automatic history_step(logic group_taken, group_t group, logic ckpt_taken, logic flush);
        history_t result;
        logic     held;
        logic     superseded;
        result = '0;
        held = chain_valid && chain_tag == group.tag;

        if (group_taken && !is_config(group) && (!restart_pending || held)) begin
            logic [255:0] state;
            logic [8:0]   pointer;
            logic [14:0]  path;
            int           count;

            if (held) begin
                state = chain_state;
            end else begin
                if (!checkpoint_written[group.tag]) begin
                    $display("MODEL ERROR: rebuild of tag %0d reads a checkpoint not written since reset", group.tag);
                    model_errors++;
                end
                state = checkpoint[group.tag];
            end

            pointer = state[255:247];
            path = state[246:232];
            count = 0;
            for (int lane = 0; lane < 4; lane++) begin
                if (group.lane_valid[lane] && lane_kind(group, lane) != 3'b111) begin
                    logic [46:0] pc;
                    logic        branch;
                    pc = lane_pc(group, lane);
                    branch = group.dir[lane];
                    pointer = pointer + 9'd1;
                    for (int table_index = 0; table_index < 8; table_index++) begin
                        int          length;
                        logic        outgoing;
                        logic [8:0]  position;
                        length = HISTORY_LENGTH[table_index];
                        position = pointer - 9'(length);
                        outgoing = ghb[position];
                        state[29*table_index +: 10] = fold10(state[29*table_index +: 10], branch, outgoing, length % 10);
                        state[29*table_index + 10 +: 10] = fold10(state[29*table_index + 10 +: 10], branch, outgoing, length % 10);
                        state[29*table_index + 20 +: 9] = fold9(state[29*table_index + 20 +: 9], branch, outgoing, length % 9);
                    end
                    ghb[pointer] = branch;
                    path = {path[13:0], ^pc[7:0]};
                    result.bits[count] = branch;
                    count++;
                end
            end
            state[255:247] = pointer;
            state[246:232] = path;

            chain_state = state;
            chain_tag = group.tag;
            chain_valid = 1'b1;
            restart_pending = 1'b1;
            rebuild_window = HISTORY_LATENCY + 1;

            result.valid = 1'b1;
            result.tag = group.tag;
            result.data = state;
            result.count = 3'(count);
        end

        // a group rebuilt in this cycle or the seven before has not reached fetch yet, and a
        // pointer other than the held one answers an earlier group of the held block
        superseded = restart_pending &&
                     (rebuild_window > 0 || (chain_valid && ckpt_wr_data[255:247] != chain_state[255:247]));
        if (ckpt_taken && (ckpt_wr_restart ? !superseded : !restart_pending)) begin
            int appended;
            restart_pending = 1'b0;
            checkpoint[ckpt_wr_tag] = ckpt_wr_data;
            checkpoint_written[ckpt_wr_tag] = 1'b1;
            appended = ckpt_wr_count > 3'd4 ? 4 : int'(ckpt_wr_count);
            for (int bit_index = 1; bit_index <= appended; bit_index++)
                ghb[9'(ckpt_wr_data[255:247] + 9'(bit_index))] = ckpt_wr_bits[bit_index-1];
            if (chain_valid && chain_tag == ckpt_wr_tag)
                chain_valid = 1'b0;
        end

        // fetch takes the flush's redirect in this cycle, so no later write answers a history from before it
        if (flush) begin
            chain_valid = 1'b0;
            restart_pending = 1'b1;
            rebuild_window = 0;
            if (be_flush_fix)
                ghb[be_flush_pos] = be_flush_dir;
        end

        if (rebuild_window > 0)
            rebuild_window--;

        for (int stage = HISTORY_LATENCY; stage > 1; stage--)
            history_pipe[stage] = history_pipe[stage-1];
        history_pipe[1] = result;
    endtask

    // one bank for one cycle, every decision taken on the state at the start of the cycle
    task automatic bank_step(int bank);
        entry_t    old_queue [WQ_DEPTH];
        int        old_count;
        entry_t    head;
        logic      head_present;
        logic      forced;
        logic      lookup_present;
        logic      left;
        logic      wrote;
        logic      victim;
        compare_t  next_compare;
        response_t next_response;
        logic      hit_update;
        logic [7:0] hit_set;
        logic      hit_way;
        int        dropped;
        entry_t    appended [4];
        int        appended_count;
        route_t    input_stage;

        old_count = queue_count[bank];
        for (int slot = 0; slot < WQ_DEPTH; slot++)
            old_queue[slot] = queue[bank][slot];
        head = old_queue[0];
        head_present = old_count > 0;
        forced = old_count >= HIGH_WATER || wait_count[bank] >= WAIT_LIMIT;
        lookup_present = lookup_in_valid[bank];
        input_stage = bank_input[bank];

        // sram port
        left = 1'b0;
        wrote = 1'b0;
        next_compare = '0;
        if (head_present && head.stale) begin
            left = 1'b1;
        end else if (head_present && (!lookup_present || forced)) begin
            left = 1'b1;
            wrote = 1'b1;
        end
        if (lookup_present) begin
            next_compare.valid = 1'b1;
            next_compare.forced = wrote;
            next_compare.set = lookup_in_set[bank];
            next_compare.tag = lookup_in_tag[bank];
            if (!wrote) begin
                next_compare.word0 = sram[bank][0][lookup_in_set[bank]];
                next_compare.word1 = sram[bank][1][lookup_in_set[bank]];
            end
        end

        // way compare
        next_response = '0;
        hit_update = 1'b0;
        hit_set = compare[bank].set;
        hit_way = 1'b0;
        // a flush reaching the bank in the compare cycle wins over the hit
        if (compare[bank].valid) begin
            next_response.valid = 1'b1;
            if (!compare[bank].forced && !(input_stage.valid && input_stage.flush)) begin
                logic hit0;
                logic hit1;
                logic [63:0] word;
                hit0 = way_valid[bank][0][hit_set] && compare[bank].word0[63:52] == compare[bank].tag;
                hit1 = way_valid[bank][1][hit_set] && compare[bank].word1[63:52] == compare[bank].tag;
                if (hit0 || hit1) begin
                    // both ways hold one branch only after it was written twice, and the
                    // replacement bit then names the older copy
                    hit_way = hit0 && hit1 ? !replace[bank][hit_set] : !hit0;
                    word = hit_way ? compare[bank].word1 : compare[bank].word0;
                    next_response.hit = 1'b1;
                    next_response.way = hit_way;
                    next_response.kind = word[51:49];
                    next_response.hyst = word[48:47];
                    next_response.target = word[46:0];
                    hit_update = 1'b1;
                end
            end
        end

        // enqueue match against the queue and recent writes as at the start of the cycle
        dropped = 0;
        appended_count = 0;
        if (input_stage.valid && !input_stage.flush) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (input_stage.mask[lane]) begin
                    logic [7:0]  set;
                    logic [11:0] tag;
                    logic        duplicate;
                    set = input_stage.index[10*lane + 2 +: 8];
                    tag = input_stage.tag[12*lane +: 12];
                    duplicate = 1'b0;
                    for (int slot = 0; slot < old_count; slot++)
                        if (!old_queue[slot].stale && old_queue[slot].set == set && old_queue[slot].tag == tag)
                            duplicate = 1'b1;
                    for (int slot = 0; slot < RECENT_WRITES; slot++)
                        if (recent[bank][slot].valid && recent[bank][slot].life > 0 &&
                            recent[bank][slot].set == set && recent[bank][slot].tag == tag)
                            duplicate = 1'b1;
                    if (duplicate) begin
                        dropped++;
                    end else begin
                        appended[appended_count].set = set;
                        appended[appended_count].tag = tag;
                        appended[appended_count].kind = input_stage.kind[3*lane +: 3];
                        appended[appended_count].target = input_stage.target[47*lane +: 47];
                        appended[appended_count].stale = 1'b0;
                        appended_count++;
                    end
                end
            end
        end

        // head write, then hit replacement update, the write winning on one set
        victim = 1'b0;
        if (wrote) begin
            victim = !way_valid[bank][0][head.set] ? 1'b0 :
                     !way_valid[bank][1][head.set] ? 1'b1 : replace[bank][head.set];
            sram[bank][victim][head.set] = {head.tag, head.kind, hysteresis(head.kind), head.target};
        end
        if (hit_update)
            replace[bank][hit_set] = !hit_way;

        // record ageing
        for (int slot = 0; slot < RECENT_WRITES; slot++)
            if (recent[bank][slot].life > 0)
                recent[bank][slot].life--;

        if (wrote) begin
            way_valid[bank][victim][head.set] = 1'b1;
            replace[bank][head.set] = !victim;
            for (int slot = RECENT_WRITES - 1; slot > 0; slot--)
                recent[bank][slot] = recent[bank][slot-1];
            recent[bank][0].valid = 1'b1;
            recent[bank][0].life = 6'(RECORD_CYCLES);
            recent[bank][0].set = head.set;
            recent[bank][0].tag = head.tag;
        end

        // flush clears after the write's valid set
        if (input_stage.valid && input_stage.flush) begin
            for (int set = 0; set < 256; set++) begin
                way_valid[bank][0][set] = 1'b0;
                way_valid[bank][1][set] = 1'b0;
            end
            for (int slot = 0; slot < RECENT_WRITES; slot++)
                recent[bank][slot] = '0;
        end

        // queue update
        if (left) begin
            for (int slot = 0; slot < WQ_DEPTH - 1; slot++)
                queue[bank][slot] = old_queue[slot+1];
            queue_count[bank] = old_count - 1;
        end
        for (int slot = 0; slot < appended_count; slot++) begin
            if (queue_count[bank] >= WQ_DEPTH) begin
                $display("MODEL ERROR: bank %0d write queue overflow", bank);
                model_errors++;
            end else begin
                queue[bank][queue_count[bank]] = appended[slot];
                queue_count[bank]++;
            end
        end

        // a flush leaves every entry then queued stale
        if (input_stage.valid && input_stage.flush)
            for (int slot = 0; slot < WQ_DEPTH; slot++)
                queue[bank][slot].stale = 1'b1;

        credit_count[bank] = int'(left) + dropped;
        if (left)
            wait_count[bank] = 0;
        else if (head_present)
            wait_count[bank] = wait_count[bank] >= WAIT_LIMIT ? WAIT_LIMIT : wait_count[bank] + 1;
        else
            wait_count[bank] = 0;

        compare[bank] = next_compare;
        bank_response[bank] = next_response;
    endtask

    // lookup hash stage and response merge
    task automatic lookup_step(logic lookup_taken, response_t old_bank_response [4]);
        response_t merged;
        int        responders;

        merged = '0;
        if (track_valid[4]) begin
            merged.valid = 1'b1;
            if (!track_disabled[4]) begin
                responders = 0;
                for (int bank = 0; bank < 4; bank++) begin
                    if (old_bank_response[bank].valid) begin
                        merged = old_bank_response[bank];
                        responders++;
                    end
                end
                if (responders != 1) begin
                    $display("MODEL ERROR: %0d banks answered one lookup", responders);
                    model_errors++;
                end
            end
        end
        response_reg = merged;
        track_valid[4] = track_valid[3];
        track_disabled[4] = track_disabled[3];
        track_valid[3] = track_valid[2];
        track_disabled[3] = track_disabled[2];

        for (int bank = 0; bank < 4; bank++)
            lookup_in_valid[bank] = 1'b0;
        track_valid[2] = lookup_valid;
        track_disabled[2] = !enable;
        if (lookup_valid && enable) begin
            logic [9:0] index;
            index = hash_index(lookup_pc, key);
            lookup_in_valid[index[1:0]] = 1'b1;
            lookup_in_set[index[1:0]] = index[9:2];
            lookup_in_tag[index[1:0]] = hash_tag(lookup_pc, key);
        end

        lookup_valid = lookup_taken;
        lookup_pc = lkp_req_pc;
        lookup_ready_reg = 1'b1;
        ckpt_ready_reg = 1'b1;
    endtask

    // intake fifo head, filter, credits and router stages
    task automatic intake_step(logic group_taken, group_t group, int old_credit_count [4]);
        route_t      next_router;
        int          used [4];
        logic        pop;
        logic [21:0] next_key;
        logic        next_enable;

        next_router = '0;
        pop = 1'b0;
        next_key = key;
        next_enable = enable;
        for (int bank = 0; bank < 4; bank++)
            used[bank] = 0;

        if (fifo_count > 0) begin
            group_t head;
            head = fifo[0];
            if (is_config(head)) begin
                pop = 1'b1;
                if (head.target[0])
                    next_key = head.pc[21:0];
                if (head.target[1])
                    next_enable = head.target[2];
                if (config_flushes(head)) begin
                    next_router.valid = 1'b1;
                    next_router.flush = 1'b1;
                end
            end else if (!enable) begin
                pop = 1'b1;
                next_router.valid = 1'b1;
            end else begin
                logic [3:0]  allocate;
                logic [3:0]  survive;
                logic [9:0]  index [4];
                logic [11:0] tag [4];
                int          wanted [4];
                logic        fits;

                for (int lane = 0; lane < 4; lane++) begin
                    allocate[lane] = head.lane_valid[lane] && lane_kind(head, lane) != 3'b111 && head.dir[lane] && !head.pred[lane];
                    index[lane] = hash_index(lane_pc(head, lane), key);
                    tag[lane] = hash_tag(lane_pc(head, lane), key);
                end
                survive = allocate;
                for (int lane = 0; lane < 4; lane++) begin
                    for (int earlier = 0; earlier < lane; earlier++)
                        if (allocate[earlier] && index[earlier] == index[lane] && tag[earlier] == tag[lane])
                            survive[lane] = 1'b0;
                    if (stage_holds(router, index[lane], tag[lane]))
                        survive[lane] = 1'b0;
                    if (!(router.valid && router.flush) && stage_holds(broadcast, index[lane], tag[lane]))
                        survive[lane] = 1'b0;
                end
                for (int bank = 0; bank < 4; bank++)
                    wanted[bank] = 0;
                for (int lane = 0; lane < 4; lane++)
                    if (survive[lane])
                        wanted[index[lane][1:0]]++;
                fits = 1'b1;
                for (int bank = 0; bank < 4; bank++)
                    if (wanted[bank] > credits[bank])
                        fits = 1'b0;
                if (fits) begin
                    pop = 1'b1;
                    for (int bank = 0; bank < 4; bank++)
                        used[bank] = wanted[bank];
                    next_router.valid = 1'b1;
                    next_router.mask = survive;
                    for (int lane = 0; lane < 4; lane++) begin
                        next_router.index[10*lane +: 10] = index[lane];
                        next_router.tag[12*lane +: 12] = tag[lane];
                    end
                    next_router.kind = head.kind;
                    next_router.target = head.target;
                end
            end
        end

        for (int bank = 0; bank < 4; bank++) begin
            credits[bank] = credits[bank] - used[bank] + old_credit_count[bank];
            if (credits[bank] < 0 || credits[bank] > WQ_DEPTH) begin
                $display("MODEL ERROR: bank %0d credits %0d", bank, credits[bank]);
                model_errors++;
            end
        end

        // router stages
        for (int bank = 0; bank < 4; bank++) begin
            bank_input[bank] = broadcast;
            for (int lane = 0; lane < 4; lane++)
                if (broadcast.index[10*lane +: 2] != 2'(bank))
                    bank_input[bank].mask[lane] = 1'b0;
        end
        broadcast = router;
        router = next_router;

        // intake fifo
        if (pop) begin
            for (int slot = 0; slot < INTAKE_DEPTH - 1; slot++)
                fifo[slot] = fifo[slot+1];
            fifo_count--;
        end
        if (intake_valid) begin
            if (fifo_count >= INTAKE_DEPTH) begin
                $display("MODEL ERROR: intake fifo overflow");
                model_errors++;
            end else begin
                fifo[fifo_count] = intake;
                fifo_count++;
            end
        end
        intake_valid = group_taken;
        intake = group;
        dec_ready_reg = fifo_count + int'(intake_valid) <= INTAKE_DEPTH - 1;

        key = next_key;
        enable = next_enable;
    endtask

    task automatic step();
        logic      group_taken;
        logic      lookup_taken;
        logic      ckpt_taken;
        logic      flush;
        group_t    group;
        int        old_credit_count [4];
        response_t old_bank_response [4];

        if (!reset_stage3) begin
            reset_state();
        end else begin
            group_taken = dec_valid && dec_ready_reg;
            lookup_taken = lkp_req_valid && lookup_ready_reg;
            ckpt_taken = ckpt_wr_valid && ckpt_ready_reg;
            group.lane_valid = dec_lane_valid;
            group.pc = dec_pc;
            group.target = dec_target;
            group.kind = dec_type;
            group.dir = dec_dir;
            group.pred = dec_pred;
            group.tag = dec_tag;
            flush = be_flush_valid;

            history_step(group_taken, group, ckpt_taken, flush);

            for (int bank = 0; bank < 4; bank++) begin
                old_credit_count[bank] = credit_count[bank];
                old_bank_response[bank] = bank_response[bank];
            end
            for (int bank = 0; bank < 4; bank++)
                bank_step(bank);
            lookup_step(lookup_taken, old_bank_response);
            intake_step(group_taken, group, old_credit_count);
        end

        reset_stage3 = reset_stage2;
        reset_stage2 = reset_stage1;
        reset_stage1 = rst_n;
    endtask

    initial begin
        model_errors = 0;
        reset_stage1 = 1'b0;
        reset_stage2 = 1'b0;
        reset_stage3 = 1'b0;
        for (int bank = 0; bank < 4; bank++)
            for (int set = 0; set < 256; set++) begin
                sram[bank][0][set] = '0;
                sram[bank][1][set] = '0;
            end
        for (int tag = 0; tag < 64; tag++)
            checkpoint[tag] = '0;
        for (int bank = 0; bank < 4; bank++)
            for (int slot = 0; slot < WQ_DEPTH; slot++)
                queue[bank][slot] = '0;
        for (int slot = 0; slot < INTAKE_DEPTH; slot++)
            fifo[slot] = '0;
        reset_state();
    end

    always @(posedge clk) begin
        step();
        lkp_req_ready <= reset_stage3 && lookup_ready_reg;
        ckpt_wr_ready <= reset_stage3 && ckpt_ready_reg;
        dec_ready <= reset_stage3 && dec_ready_reg;
        lkp_rsp_valid <= reset_stage3 && response_reg.valid;
        lkp_rsp_hit <= reset_stage3 && response_reg.hit;
        lkp_rsp_way <= reset_stage3 && response_reg.way;
        lkp_rsp_type <= reset_stage3 ? response_reg.kind : '0;
        lkp_rsp_hyst <= reset_stage3 ? response_reg.hyst : '0;
        lkp_rsp_target <= reset_stage3 ? response_reg.target : '0;
        hist_valid <= reset_stage3 && history_pipe[HISTORY_LATENCY].valid;
        hist_tag <= reset_stage3 ? history_pipe[HISTORY_LATENCY].tag : '0;
        hist_data <= reset_stage3 ? history_pipe[HISTORY_LATENCY].data : '0;
        hist_bits <= reset_stage3 ? history_pipe[HISTORY_LATENCY].bits : '0;
        hist_count <= reset_stage3 ? history_pipe[HISTORY_LATENCY].count : '0;
    end

    initial begin
        lkp_req_ready = 1'b0;
        ckpt_wr_ready = 1'b0;
        dec_ready = 1'b0;
        lkp_rsp_valid = 1'b0;
        lkp_rsp_hit = 1'b0;
        lkp_rsp_way = 1'b0;
        lkp_rsp_type = '0;
        lkp_rsp_hyst = '0;
        lkp_rsp_target = '0;
        hist_valid = 1'b0;
        hist_tag = '0;
        hist_data = '0;
        hist_bits = '0;
        hist_count = '0;
    end

    assign scan_out = '0;

endmodule
