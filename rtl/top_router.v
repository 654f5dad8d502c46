module top_router #(
    parameter WQ_DEPTH = 16
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset_n,

    input  wire         head_valid,
    input  wire [3:0]   head_mask,
    input  wire [7:0]   head_bank,
    input  wire [87:0]  head_fold,
    input  wire [11:0]  head_type,
    input  wire [187:0] head_target,
    input  wire [87:0]  next_fold,
    output wire         pop,

    input  wire [21:0]  key,
    input  wire         flush_token,

    input  wire [11:0]  credit_count,
    output wire [15:0]  alloc_mask,
    output wire [31:0]  alloc_set,
    output wire [47:0]  alloc_tag,
    output wire [11:0]  alloc_type,
    output wire [187:0] alloc_target,
    output wire         alloc_flush
);

localparam CREDIT_BITS = $clog2(WQ_DEPTH + 1);
localparam [CREDIT_BITS-1:0] CREDIT_RESET = WQ_DEPTH;

// route register
// pop loads only popped, which qualifies the lanes, matches and claims taken every cycle
reg         popped;
reg [3:0]   route_lane;
reg         route_flush;
reg [7:0]   route_bank;
reg [87:0]  route_fold;
reg [11:0]  route_type;
reg [187:0] route_target;

wire [3:0] route_valid = route_lane & {4{popped}};

// broadcast register
reg [15:0]  broadcast_mask;
reg         broadcast_flush;
reg [87:0]  broadcast_hash;
reg [11:0]  broadcast_type;
reg [187:0] broadcast_target;

// head against the route and broadcast stages, compared a cycle early
reg [3:0]   route_match;
reg [3:0]   broadcast_match;

// filter
// folds are compared unkeyed, which is exact because a key write always flushes the stages.
// each stage is compared a cycle ahead with the group that will then be at the head, the
// entry being loaded against the surviving head lanes (the next route stage) and the head or
// that entry against the route stage (the next broadcast stage)
wire [3:0]  head_match;
wire [3:0]  next_match;
wire [3:0]  next_match_head;
wire [3:0]  survivor;

genvar i;
genvar j;
generate
    for (i = 0; i < 4; i = i + 1) begin : lane
        wire [3:0] next_same_head;
        wire [3:0] next_same_route;

        for (j = 0; j < 4; j = j + 1) begin : lane_compare
            assign next_same_head[j] = next_fold[22*i +: 22] == head_fold[22*j +: 22];
            assign next_same_route[j] = next_fold[22*i +: 22] == route_fold[22*j +: 22];
        end

        assign head_match[i] = route_match[i] & popped;
        assign next_match_head[i] = |(next_same_head & survivor);
        assign next_match[i] = |(next_same_route & route_valid);
        assign survivor[i] = head_mask[i] & ~head_match[i] & ~broadcast_match[i];
    end
endgenerate

// a flush token in the route stage hides the broadcast stage behind it
wire       head_stays = head_valid & ~pop;
wire [3:0] match_ahead = (head_stays ? head_match : next_match) & {4{~flush_token}};

// route stage
wire [87:0] route_hash = route_fold ^ {4{key}};
wire [15:0] route_mask;

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : route_select
        for (j = 0; j < 4; j = j + 1) begin : route_select_lane
            assign route_mask[4*b+j] = route_valid[j] & (route_bank[2*j +: 2] == b);
        end
    end
endgenerate

// credits per bank
// credits and its thresholds in flops count the free entries before the last pop, whose lanes
// are the route stage's. returned credits arrive late, so they select thresholds instead of passing an adder
wire [3:0] fits;

generate
    for (b = 0; b < 4; b = b + 1) begin : bank
        reg  [CREDIT_BITS-1:0] credits;
        reg  [8:1]             credits_at_least;
        reg  [4:1]             claimed_at_least;
        wire [4:1]             taken_at_least = claimed_at_least & {4{popped}};
        wire [2:0]             taken;
        wire [CREDIT_BITS-1:0] available;
        wire [8:1]             available_reaches;
        wire [4:1]             available_at_least;
        wire [2:0]             returned = credit_count[3*b +: 3];
        wire [8:1]             credits_at_least_next;
        wire [3:0]             lane_to_bank;
        wire [4:1]             survivors_at_least;
        genvar                 c;

        // taken by the last pop
        assign taken[2] = taken_at_least[4];
        assign taken[1] = taken_at_least[2] & ~taken_at_least[4];
        assign taken[0] = (taken_at_least[1] & ~taken_at_least[2]) | (taken_at_least[3] & ~taken_at_least[4]);
        assign available = credits - {{(CREDIT_BITS-3){1'b0}}, taken};

        // available after the last pop
        for (j = 1; j <= 4; j = j + 1) begin : threshold
            assign available_at_least[j] = credits_at_least[j]
                                         & (~taken_at_least[1] | credits_at_least[j+1])
                                         & (~taken_at_least[2] | credits_at_least[j+2])
                                         & (~taken_at_least[3] | credits_at_least[j+3])
                                         & (~taken_at_least[4] | credits_at_least[j+4]);
        end

        // next thresholds
        for (j = 1; j <= 8; j = j + 1) begin : next_threshold
            wire [7:0] reach;

            assign available_reaches[j] = available >= j;

            for (c = 0; c < 8; c = c + 1) begin : returned_value
                if (c >= j) begin : covered
                    assign reach[c] = returned == c;
                end else begin : short
                    assign reach[c] = (returned == c) & available_reaches[j-c];
                end
            end

            assign credits_at_least_next[j] = |reach;
        end

        // survivors for this bank
        for (j = 0; j < 4; j = j + 1) begin : bank_lane
            assign lane_to_bank[j] = survivor[j] & (head_bank[2*j +: 2] == b);
        end

        assign survivors_at_least[1] = |lane_to_bank;
        assign survivors_at_least[2] = (lane_to_bank[0] & lane_to_bank[1]) | (lane_to_bank[2] & lane_to_bank[3]) | ((lane_to_bank[0] | lane_to_bank[1]) & (lane_to_bank[2] | lane_to_bank[3]));
        assign survivors_at_least[3] = (lane_to_bank[0] & lane_to_bank[1] & (lane_to_bank[2] | lane_to_bank[3])) | (lane_to_bank[2] & lane_to_bank[3] & (lane_to_bank[0] | lane_to_bank[1]));
        assign survivors_at_least[4] = &lane_to_bank;
        assign fits[b] = ~|(survivors_at_least & ~available_at_least);

        always @(posedge clk) begin
            if (!reset_n) begin
                credits <= CREDIT_RESET;
                // every legal WQ_DEPTH is 8 or more
                credits_at_least <= {8{1'b1}};
                claimed_at_least <= 4'd0;
            end else begin
                credits <= available + {{(CREDIT_BITS-3){1'b0}}, returned};
                credits_at_least <= credits_at_least_next;
                claimed_at_least <= survivors_at_least;
            end
        end
    end
endgenerate

assign pop = head_valid & (&fits);

// route stage loads
wire route_clk;

clock_gate u_route_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
);

always @(posedge route_clk) begin
    route_bank <= head_bank;
    route_fold <= head_fold;
    route_type <= head_type;
    route_target <= head_target;
end

always @(posedge clk) begin
    if (!reset_n) begin
        popped <= 1'b0;
        route_lane <= 4'd0;
        route_flush <= 1'b0;
        route_match <= 4'd0;
        broadcast_match <= 4'd0;
    end else begin
        popped <= pop;
        route_lane <= survivor;
        route_flush <= flush_token;
        route_match <= next_match_head;
        broadcast_match <= match_ahead;
    end
end

// broadcast stage, drives the banks straight from its flops
// the key is applied here, unchanged since the head because only a configuration packet changes it
wire broadcast_clk;

clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (|route_valid),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
);

always @(posedge broadcast_clk) begin
    broadcast_hash <= route_hash;
    broadcast_type <= route_type;
    broadcast_target <= route_target;
end

always @(posedge clk) begin
    if (!reset_n) begin
        broadcast_mask <= 16'd0;
        broadcast_flush <= 1'b0;
    end else begin
        broadcast_mask <= route_mask;
        broadcast_flush <= route_flush;
    end
end

generate
    for (j = 0; j < 4; j = j + 1) begin : alloc_lane
        assign alloc_set[8*j +: 8] = broadcast_hash[22*j+2 +: 8];
        assign alloc_tag[12*j +: 12] = broadcast_hash[22*j+10 +: 12];
    end
endgenerate

assign alloc_mask = broadcast_mask;
assign alloc_type = broadcast_type;
assign alloc_target = broadcast_target;
assign alloc_flush = broadcast_flush;

endmodule
