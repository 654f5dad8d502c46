module btb_bank #(
    parameter WQ_DEPTH = 24
) (
    input  wire         clk,
    input  wire         lkp_valid,
    input  wire [7:0]   lkp_set,
    input  wire [11:0]  lkp_tag,
    output wire         rsp_valid,
    output wire         rsp_hit,
    output wire         rsp_way,
    output wire [2:0]   rsp_type,
    output wire [1:0]   rsp_hyst,
    output wire [47:1]  rsp_target,
    input  wire [3:0]   alloc_mask,
    input  wire [31:0]  alloc_set,
    input  wire [47:0]  alloc_tag,
    input  wire [11:0]  alloc_type,
    input  wire [187:0] alloc_target,
    input  wire         flush,
    output wire [2:0]   credit_count,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

localparam HIGH_WATER    = WQ_DEPTH - 4;
localparam WAIT_LIMIT    = 8;
localparam RECENT_WRITES = 4;
localparam RECENT_CYCLES = 32;

// local reset register
reg  rst_n_r3;
wire reset = ~rst_n_r3;

always @(posedge clk) begin
    rst_n_r3 <= rst_n;
end

// lookup input register
reg        lkp_valid_q;
reg [7:0]  lkp_set_q;
reg [11:0] lkp_tag_q;

always @(posedge clk) begin
    if (reset) begin
        lkp_valid_q <= 1'b0;
    end else begin
        lkp_valid_q <= lkp_valid;
    end
end

always @(posedge clk) begin
    lkp_set_q <= lkp_set;
    lkp_tag_q <= lkp_tag;
end

// allocation input register
reg [3:0]    alloc_mask_q;
reg          flush_q;
wire [31:0]  lane_set;
wire [47:0]  lane_tag;
wire [11:0]  lane_type;
wire [187:0] lane_target;

always @(posedge clk) begin
    if (reset) begin
        alloc_mask_q <= 4'b0;
        flush_q      <= 1'b0;
    end else begin
        alloc_mask_q <= alloc_mask;
        flush_q      <= flush;
    end
end

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : alloc_lane
        wire        gated_clk;
        reg [7:0]   set_q;
        reg [11:0]  tag_q;
        reg [2:0]   type_q;
        reg [46:0]  target_q;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (alloc_mask[lane]),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always @(posedge gated_clk) begin
            set_q    <= alloc_set[8*lane +: 8];
            tag_q    <= alloc_tag[12*lane +: 12];
            type_q   <= alloc_type[3*lane +: 3];
            target_q <= alloc_target[47*lane +: 47];
        end

        assign lane_set[8*lane +: 8]      = set_q;
        assign lane_tag[12*lane +: 12]    = tag_q;
        assign lane_type[3*lane +: 3]     = type_q;
        assign lane_target[47*lane +: 47] = target_q;
    end
endgenerate

// enqueue
wire [WQ_DEPTH-1:0]         queue_valid;
wire [WQ_DEPTH-1:0]         queue_stale;
wire [8*WQ_DEPTH-1:0]       queue_set;
wire [12*WQ_DEPTH-1:0]      queue_tag;
wire [RECENT_WRITES-1:0]    recent_valid;
wire [8*RECENT_WRITES-1:0]  recent_set;
wire [12*RECENT_WRITES-1:0] recent_tag;
wire [3:0]                  lane_enqueue;
wire [3:0]                  lane_drop;

bank_enqueue_match #(
    .DEPTH (WQ_DEPTH),
    .RECENT(RECENT_WRITES)
) u_enqueue_match (
    .lane_mask   (alloc_mask_q),
    .lane_set    (lane_set),
    .lane_tag    (lane_tag),
    .queue_valid (queue_valid),
    .queue_stale (queue_stale),
    .queue_set   (queue_set),
    .queue_tag   (queue_tag),
    .recent_valid(recent_valid),
    .recent_set  (recent_set),
    .recent_tag  (recent_tag),
    .lane_enqueue(lane_enqueue),
    .lane_drop   (lane_drop)
);

// write queue
wire        dequeue;
wire        head_valid;
wire        high_water;
wire        head_stale;
wire [7:0]  head_set;
wire [11:0] head_tag;
wire [2:0]  head_type;
wire [46:0] head_target;

bank_write_queue #(
    .DEPTH     (WQ_DEPTH),
    .HIGH_WATER(HIGH_WATER)
) u_write_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lane_mask   (alloc_mask_q),
    .enqueue     (lane_enqueue),
    .lane_set    (lane_set),
    .lane_tag    (lane_tag),
    .lane_type   (lane_type),
    .lane_target (lane_target),
    .flush       (flush_q),
    .dequeue     (dequeue),
    .entry_valid (queue_valid),
    .entry_stale (queue_stale),
    .entry_set   (queue_set),
    .entry_tag   (queue_tag),
    .head_valid  (head_valid),
    .high_water  (high_water),
    .head_stale  (head_stale),
    .head_set    (head_set),
    .head_tag    (head_tag),
    .head_type   (head_type),
    .head_target (head_target)
);

// sram port
wire write;
wire read;

bank_port_arbiter #(
    .WAIT_LIMIT(WAIT_LIMIT)
) u_port_arbiter (
    .clk        (clk),
    .reset      (reset),
    .lookup     (lkp_valid_q),
    .head_valid (head_valid),
    .head_stale (head_stale),
    .high_water (high_water),
    .write      (write),
    .read       (read),
    .dequeue    (dequeue)
);

bank_recent_writes #(
    .ENTRIES (RECENT_WRITES),
    .LIFETIME(RECENT_CYCLES)
) u_recent_writes (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .flush       (flush_q),
    .push        (write),
    .push_set    (head_set),
    .push_tag    (head_tag),
    .recent_valid(recent_valid),
    .recent_set  (recent_set),
    .recent_tag  (recent_tag)
);

// valid and replacement bits
wire        victim;
wire [1:0]  lookup_way_valid;
wire        lookup_newer_way;
wire        hit;
wire        hit_way;
wire [2:0]  hit_type;
wire [1:0]  hit_hyst;
wire [46:0] hit_target;
reg  [7:0]  compare_set_q;
reg         compare_newer_q;

bank_valid_array u_valid_array (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush_q),
    .write        (write),
    .write_set    (head_set),
    .lookup_set   (lkp_set_q),
    .hit          (hit),
    .hit_set      (compare_set_q),
    .hit_way      (hit_way),
    .victim       (victim),
    .lookup_valid (lookup_way_valid),
    .lookup_newer (lookup_newer_way)
);

// ways
wire [1:0]  way_write  = {write & victim, write & ~victim};
wire [7:0]  way_addr   = write ? head_set : lkp_set_q;
// hysteresis at allocation: 01 for type 0, 11 for types 1 and 2, else 10
wire [1:0]  head_hyst  = {|head_type, ~head_type[2] & ~(head_type[1] & head_type[0])};
wire [63:0] head_word  = {head_tag, head_type, head_hyst, head_target};
wire [63:0] way0_word;
wire [63:0] way1_word;

sram_256x64 u_way0 (
    .clk  (clk),
    .ce   (read | way_write[0]),
    .we   (way_write[0]),
    .addr (way_addr),
    .wdata(head_word),
    .rdata(way0_word)
);

sram_256x64 u_way1 (
    .clk  (clk),
    .ce   (read | way_write[1]),
    .we   (way_write[1]),
    .addr (way_addr),
    .wdata(head_word),
    .rdata(way1_word)
);

// compare stage
reg        compare_valid_q;
reg [1:0]  compare_way_valid_q;
reg [11:0] compare_tag_q;

// valid bits are picked in the read cycle, and a flush in that cycle clears them
always @(posedge clk) begin
    if (reset) begin
        compare_valid_q     <= 1'b0;
        compare_way_valid_q <= 2'b0;
    end else begin
        compare_valid_q     <= lkp_valid_q;
        compare_way_valid_q <= lookup_way_valid & {2{read & ~flush_q}};
    end
end

// no write can reach the set between the read and the compare, and a hit in between can't move
// the replacement bit of a set whose ways hold one branch, so the newer way is picked up with the
// valid bits
always @(posedge clk) begin
    compare_set_q  <= lkp_set_q;
    compare_tag_q  <= lkp_tag_q;
    compare_newer_q <= lookup_newer_way;
end

// a flush in the compare cycle also wins over the hit. a lookup accepted in the cycle a key write pops
// is hashed with the new key but compares in the cycle the flush arrives, and must not see an old entry
wire [1:0] compare_live = compare_way_valid_q & {2{~flush_q}};

bank_way_select u_way_select (
    .way_valid (compare_live),
    .newer_way (compare_newer_q),
    .lookup_tag(compare_tag_q),
    .way0_word (way0_word),
    .way1_word (way1_word),
    .hit       (hit),
    .hit_way   (hit_way),
    .hit_type  (hit_type),
    .hit_hyst  (hit_hyst),
    .hit_target(hit_target)
);

// response output register
reg        rsp_valid_q;
reg        rsp_hit_q;
reg        rsp_way_q;
reg [2:0]  rsp_type_q;
reg [1:0]  rsp_hyst_q;
reg [46:0] rsp_target_q;

always @(posedge clk) begin
    if (reset) begin
        rsp_valid_q  <= 1'b0;
        rsp_hit_q    <= 1'b0;
        rsp_way_q    <= 1'b0;
        rsp_type_q   <= 3'b0;
        rsp_hyst_q   <= 2'b0;
        rsp_target_q <= 47'b0;
    end else begin
        rsp_valid_q  <= compare_valid_q;
        rsp_hit_q    <= hit;
        rsp_way_q    <= hit_way;
        rsp_type_q   <= hit_type;
        rsp_hyst_q   <= hit_hyst;
        rsp_target_q <= hit_target;
    end
end

assign rsp_valid  = rsp_valid_q;
assign rsp_hit    = rsp_hit_q;
assign rsp_way    = rsp_way_q;
assign rsp_type   = rsp_type_q;
assign rsp_hyst   = rsp_hyst_q;
assign rsp_target = rsp_target_q;

// credit register
reg [2:0] credit_q;

always @(posedge clk) begin
    if (reset) begin
        credit_q <= 3'b0;
    end else begin
        credit_q <= {2'b0, dequeue} + {2'b0, lane_drop[0]} + {2'b0, lane_drop[1]} + {2'b0, lane_drop[2]} + {2'b0, lane_drop[3]};
    end
end

assign credit_count = credit_q;

// chains are stitched after placement
assign scan_out = 6'b0;

endmodule
