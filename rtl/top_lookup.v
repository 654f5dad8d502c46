module top_lookup (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         lkp_req_valid,
    input  wire [47:1]  lkp_req_pc,
    output wire         lkp_req_ready,
    output wire         lkp_rsp_valid,
    output wire         lkp_rsp_hit,
    output wire         lkp_rsp_way,
    output wire [2:0]   lkp_rsp_type,
    output wire [1:0]   lkp_rsp_hyst,
    output wire [47:1]  lkp_rsp_target,

    input  wire [21:0]  key,
    input  wire         enable,

    output wire [3:0]   bank_lkp_valid,
    output wire [7:0]   bank_lkp_set,
    output wire [11:0]  bank_lkp_tag,
    input  wire [3:0]   bank_rsp_valid,
    input  wire [3:0]   bank_rsp_hit,
    input  wire [3:0]   bank_rsp_way,
    input  wire [11:0]  bank_rsp_type,
    input  wire [7:0]   bank_rsp_hyst,
    input  wire [187:0] bank_rsp_target
);

// request port register
reg        ready_q;
reg        request_valid;
reg [44:1] request_pc;

assign lkp_req_ready = ready_q & reset_n;

always @(posedge clk) begin
    if (!reset_n) begin
        ready_q <= 1'b0;
        request_valid <= 1'b0;
    end else begin
        ready_q <= 1'b1;
        request_valid <= lkp_req_valid & lkp_req_ready;
    end
end

always @(posedge clk)
    request_pc <= lkp_req_pc[44:1];

// hash and bank select
wire [21:0] request_fold;

top_fold u_fold (
    .pc  (request_pc),
    .fold(request_fold)
);

wire [21:0] request_hash = request_fold ^ key;
wire        request_on = request_valid & enable;

assign bank_lkp_valid[0] = request_on & (request_hash[1:0] == 2'd0);
assign bank_lkp_valid[1] = request_on & (request_hash[1:0] == 2'd1);
assign bank_lkp_valid[2] = request_on & (request_hash[1:0] == 2'd2);
assign bank_lkp_valid[3] = request_on & (request_hash[1:0] == 2'd3);
assign bank_lkp_set = request_hash[9:2];
assign bank_lkp_tag = request_hash[21:10];

// a lookup while disabled reaches no bank and answers a miss in the same cycle a bank would
reg [2:0] disabled_stage;

always @(posedge clk) begin
    if (!reset_n)
        disabled_stage <= 3'd0;
    else
        disabled_stage <= {disabled_stage[1:0], request_valid & ~enable};
end

// response merge
// idle banks drive zeros, so the merge is an OR. the data registers take no reset
// because the outputs are qualified by the valid output
reg        response_valid;
reg        response_hit;
reg        response_way;
reg [2:0]  response_type;
reg [1:0]  response_hyst;
reg [46:0] response_target;

always @(posedge clk) begin
    if (!reset_n)
        response_valid <= 1'b0;
    else
        response_valid <= disabled_stage[2] | (|bank_rsp_valid);
end

always @(posedge clk) begin
    response_hit <= |bank_rsp_hit;
    response_way <= |bank_rsp_way;
    response_type <= bank_rsp_type[2:0] | bank_rsp_type[5:3] | bank_rsp_type[8:6] | bank_rsp_type[11:9];
    response_hyst <= bank_rsp_hyst[1:0] | bank_rsp_hyst[3:2] | bank_rsp_hyst[5:4] | bank_rsp_hyst[7:6];
    response_target <= bank_rsp_target[46:0] | bank_rsp_target[93:47] | bank_rsp_target[140:94] | bank_rsp_target[187:141];
end

assign lkp_rsp_valid = response_valid & reset_n;
assign lkp_rsp_hit = response_hit & lkp_rsp_valid;
assign lkp_rsp_way = response_way & lkp_rsp_valid;
assign lkp_rsp_type = response_type & {3{lkp_rsp_valid}};
assign lkp_rsp_hyst = response_hyst & {2{lkp_rsp_valid}};
assign lkp_rsp_target = response_target & {47{lkp_rsp_valid}};

endmodule
