module top_router #(
    parameter WQ_DEPTH = 16
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset_n,

    input  wire         head_valid,
    input  wire [3:0]   head_mask,
    input  wire [87:0]  head_fold,
    input  wire [11:0]  head_type,
    input  wire [187:0] head_target,
    output wire         pop,

    input  wire [21:0]  key,
    input  wire         enable,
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
reg [3:0]   route_valid;
reg         route_flush;
reg [87:0]  route_hash;
reg [11:0]  route_type;
reg [187:0] route_target;

// broadcast register
reg [15:0]  broadcast_mask;
reg         broadcast_flush;
reg [87:0]  broadcast_hash;
reg [11:0]  broadcast_type;
reg [187:0] broadcast_target;

// lanes in flight
// a flush token in the route register means the broadcast lanes were hashed before that
// flush, so they are left out of the filter
wire [3:0] broadcast_lane = broadcast_mask[3:0] | broadcast_mask[7:4] | broadcast_mask[11:8] | broadcast_mask[15:12];
wire [3:0] broadcast_live = broadcast_lane & {4{~route_flush}};

// the stages hold keyed hashes, and removing the key again lets the head compare its
// unkeyed folds with no key on the path. a key write always flushes, so every stage
// that takes part in the filter was hashed with the current key
wire [87:0] route_fold = route_hash ^ {4{key}};
wire [87:0] broadcast_fold = broadcast_hash ^ {4{key}};

// filter against route and broadcast
wire [3:0]  survivor;
wire [7:0]  head_bank;

genvar i;
genvar j;
generate
    for (i = 0; i < 4; i = i + 1) begin : lane
        wire [7:0] match;

        for (j = 0; j < 4; j = j + 1) begin : stage_lane
            assign match[j] = route_valid[j] & (head_fold[22*i +: 22] == route_fold[22*j +: 22]);
            assign match[4+j] = broadcast_live[j] & (head_fold[22*i +: 22] == broadcast_fold[22*j +: 22]);
        end

        assign survivor[i] = enable & head_mask[i] & ~|match;
        assign head_bank[2*i +: 2] = head_fold[22*i +: 2] ^ key[1:0];
    end
endgenerate

// credits per bank
// the credits a pop takes are subtracted a cycle later, so pop only loads the small
// taken register. available is the credit count as the head sees it
wire [3:0] fits;

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : bank
        reg  [CREDIT_BITS-1:0] credits;
        reg  [2:0]             taken;
        wire [CREDIT_BITS-1:0] available;
        wire [3:0]             lane_to_bank;
        wire [2:0]             survivors;
        wire [3:0]             survivors_at_least;
        wire [3:0]             available_at_least;

        for (j = 0; j < 4; j = j + 1) begin : bank_lane
            assign lane_to_bank[j] = survivor[j] & (head_bank[2*j +: 2] == b);
        end

        assign available = credits - {{(CREDIT_BITS-3){1'b0}}, taken};

        // fits unless some survivor count passes the credits
        assign survivors_at_least[0] = |lane_to_bank;
        assign survivors_at_least[1] = (lane_to_bank[0] & lane_to_bank[1]) | (lane_to_bank[2] & lane_to_bank[3]) | ((lane_to_bank[0] | lane_to_bank[1]) & (lane_to_bank[2] | lane_to_bank[3]));
        assign survivors_at_least[2] = (lane_to_bank[0] & lane_to_bank[1] & (lane_to_bank[2] | lane_to_bank[3])) | (lane_to_bank[2] & lane_to_bank[3] & (lane_to_bank[0] | lane_to_bank[1]));
        assign survivors_at_least[3] = &lane_to_bank;
        assign available_at_least[0] = available >= 1;
        assign available_at_least[1] = available >= 2;
        assign available_at_least[2] = available >= 3;
        assign available_at_least[3] = available >= 4;
        assign fits[b] = ~|(survivors_at_least & ~available_at_least);

        assign survivors = {2'b00, lane_to_bank[0]} + {2'b00, lane_to_bank[1]} + {2'b00, lane_to_bank[2]} + {2'b00, lane_to_bank[3]};

        always @(posedge clk) begin
            if (!reset_n) begin
                credits <= CREDIT_RESET;
                taken <= 3'd0;
            end else begin
                credits <= available + {{(CREDIT_BITS-3){1'b0}}, credit_count[3*b +: 3]};
                taken <= pop ? survivors : 3'd0;
            end
        end
    end
endgenerate

assign pop = head_valid & (&fits);

// route stage
wire route_clk;

clock_gate u_route_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
);

always @(posedge route_clk) begin
    route_hash <= head_fold ^ {4{key}};
    route_type <= head_type;
    route_target <= head_target;
end

always @(posedge clk) begin
    if (!reset_n) begin
        route_valid <= 4'd0;
        route_flush <= 1'b0;
    end else begin
        route_valid <= survivor & {4{pop}};
        route_flush <= flush_token;
    end
end

// broadcast stage, drives the banks straight from its flops
wire [15:0] route_mask;

generate
    for (b = 0; b < 4; b = b + 1) begin : route_bank
        for (j = 0; j < 4; j = j + 1) begin : route_bank_lane
            assign route_mask[4*b+j] = route_valid[j] & (route_hash[22*j +: 2] == b);
        end
    end
endgenerate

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
