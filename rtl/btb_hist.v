module btb_hist (
    input  wire         clk,
    input  wire         ckpt_valid,
    input  wire [5:0]   ckpt_tag,
    input  wire [255:0] ckpt_data,
    input  wire [3:0]   ckpt_bits,
    input  wire [2:0]   ckpt_count,
    input  wire         ckpt_restart,
    output wire         hist_valid,
    output wire [5:0]   hist_tag,
    output wire [255:0] hist_data,
    output wire [3:0]   hist_bits,
    output wire [2:0]   hist_count,
    input  wire         dec_valid,
    input  wire [3:0]   dec_lane_valid,
    input  wire [3:0]   dec_dir,
    input  wire [3:0]   dec_path,
    input  wire [5:0]   dec_tag,
    input  wire         flush,
    input  wire         flush_fix,
    input  wire [8:0]   flush_pos,
    input  wire         flush_dir,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

// history lengths of tables 0 to 7
localparam [71:0] LENGTHS = {9'd223, 9'd130, 9'd76, 9'd44, 9'd26, 9'd15, 9'd9, 9'd5};

assign scan_out = 4'd0;

// local reset register
reg  rst_n_r3;
wire reset = ~rst_n_r3;

always @(posedge clk) begin
    rst_n_r3 <= rst_n;
end

// checkpoint write input register
reg         ckpt_valid_q;
reg [5:0]   ckpt_tag_q;
reg [255:0] ckpt_data_q;
reg [3:0]   ckpt_bits_q;
reg [2:0]   ckpt_count_q;
reg         ckpt_restart_q;

always @(posedge clk) begin
    if (reset) begin
        ckpt_valid_q <= 1'b0;
    end else begin
        ckpt_valid_q <= ckpt_valid;
    end
end

always @(posedge clk) begin
    ckpt_tag_q     <= ckpt_tag;
    ckpt_data_q    <= ckpt_data;
    ckpt_bits_q    <= ckpt_bits;
    ckpt_count_q   <= ckpt_count;
    ckpt_restart_q <= ckpt_restart;
end

// decode group and flush input register
reg       dec_valid_q;
reg       flush_q;
reg [3:0] dec_lane_valid_q;
reg [3:0] dec_dir_q;
reg [3:0] dec_path_q;
reg [5:0] dec_tag_q;
reg       flush_fix_q;
reg [8:0] flush_pos_q;
reg       flush_dir_q;

always @(posedge clk) begin
    if (reset) begin
        dec_valid_q <= 1'b0;
        flush_q     <= 1'b0;
    end else begin
        dec_valid_q <= dec_valid;
        flush_q     <= flush;
    end
end

always @(posedge clk) begin
    dec_lane_valid_q <= dec_lane_valid;
    dec_dir_q        <= dec_dir;
    dec_path_q       <= dec_path;
    dec_tag_q        <= dec_tag;
    flush_fix_q      <= flush_fix;
    flush_pos_q      <= flush_pos;
    flush_dir_q      <= flush_dir;
end

// Checkpoint store. A read on the edge of a write to the same tag returns the
// old word, so a group goes before the checkpoint write of its own cycle.
wire [255:0] checkpoint;
wire         group_live;
wire         store;

sram_64x64_2p u_ckpt0 (
    .clk         (clk),
    .write_enable(store),
    .write_addr  (ckpt_tag_q),
    .write_data  (ckpt_data_q[63:0]),
    .read_enable (dec_valid_q),
    .read_addr   (dec_tag_q),
    .read_data   (checkpoint[63:0])
);

sram_64x64_2p u_ckpt1 (
    .clk         (clk),
    .write_enable(store),
    .write_addr  (ckpt_tag_q),
    .write_data  (ckpt_data_q[127:64]),
    .read_enable (dec_valid_q),
    .read_addr   (dec_tag_q),
    .read_data   (checkpoint[127:64])
);

sram_64x64_2p u_ckpt2 (
    .clk         (clk),
    .write_enable(store),
    .write_addr  (ckpt_tag_q),
    .write_data  (ckpt_data_q[191:128]),
    .read_enable (dec_valid_q),
    .read_addr   (dec_tag_q),
    .read_data   (checkpoint[191:128])
);

sram_64x64_2p u_ckpt3 (
    .clk         (clk),
    .write_enable(store),
    .write_addr  (ckpt_tag_q),
    .write_data  (ckpt_data_q[255:192]),
    .read_enable (dec_valid_q),
    .read_addr   (dec_tag_q),
    .read_data   (checkpoint[255:192])
);

// history lanes
wire [2:0] lane_count;
wire [3:0] lane_dir;
wire [3:0] lane_path;

hist_lanes u_lanes (
    .lane_valid(dec_lane_valid_q),
    .lane_dir  (dec_dir_q),
    .lane_path (dec_path_q),
    .count     (lane_count),
    .dir       (lane_dir),
    .path      (lane_path)
);

// buffer and chain stage
reg       s3_valid;
reg       s3_write_valid;
reg       s3_write_restart;
reg       s3_flush;
reg       s3_fix;
reg [8:0] s3_fix_pos;
reg       s3_fix_dir;
reg [5:0] s3_tag;
reg [2:0] s3_count;
reg [3:0] s3_dir;
reg [3:0] s3_path;
reg [5:0] s3_write_tag;
reg [8:0] s3_write_pointer;
reg [3:0] s3_write_bits;
reg [2:0] s3_write_count;

always @(posedge clk) begin
    if (reset) begin
        s3_valid       <= 1'b0;
        s3_write_valid <= 1'b0;
        s3_flush       <= 1'b0;
    end else begin
        s3_valid       <= group_live;
        s3_write_valid <= store;
        s3_flush       <= flush_q;
    end
end

always @(posedge clk) begin
    s3_tag           <= dec_tag_q;
    s3_count         <= lane_count;
    s3_dir           <= lane_dir;
    s3_path          <= lane_path;
    s3_write_tag     <= ckpt_tag_q;
    s3_write_pointer <= ckpt_data_q[255:247];
    s3_write_bits    <= ckpt_bits_q;
    s3_write_count   <= ckpt_count_q[2] ? 3'd4 : ckpt_count_q;
    s3_write_restart <= ckpt_restart_q;
    s3_fix           <= flush_fix_q;
    s3_fix_pos       <= flush_pos_q;
    s3_fix_dir       <= flush_dir_q;
end

// chain hold
wire       chained;
wire [8:0] start_pointer;
wire [8:0] end_pointer;

hist_chain u_chain (
    .clk               (clk),
    .reset             (reset),
    .next_valid        (dec_valid_q),
    .next_tag          (dec_tag_q),
    .next_write_valid  (ckpt_valid_q),
    .next_write_restart(ckpt_restart_q),
    .next_write_pointer(ckpt_data_q[255:247]),
    .group_valid       (s3_valid),
    .group_tag         (s3_tag),
    .group_count       (s3_count),
    .checkpoint_pointer(checkpoint[255:247]),
    .write_valid       (s3_write_valid),
    .write_tag         (s3_write_tag),
    .write_restart     (s3_write_restart),
    .flush             (s3_flush),
    .next_live         (group_live),
    .next_store        (store),
    .chained           (chained),
    .start_pointer     (start_pointer),
    .end_pointer       (end_pointer)
);

// global history buffer and window candidates
wire [151:0] coarse;

hist_buffer #(
    .LENGTHS(LENGTHS)
) u_buffer (
    .clk          (clk),
    .reset        (reset),
    .start_pointer(start_pointer),
    .group_valid  (s3_valid),
    .group_count  (s3_count),
    .group_dir    (s3_dir),
    .write_valid  (s3_write_valid),
    .write_pointer(s3_write_pointer),
    .write_count  (s3_write_count),
    .write_bits   (s3_write_bits),
    .fix_valid    (s3_flush & s3_fix),
    .fix_pointer  (s3_fix_pos),
    .fix_bit      (s3_fix_dir),
    .coarse       (coarse)
);

// fold stage
reg         s4_valid;
reg         s4_chained;
reg [5:0]   s4_tag;
reg [2:0]   s4_count;
reg [3:0]   s4_dir;
reg [3:0]   s4_path;
reg [8:0]   s4_pointer;
reg [3:0]   s4_offset;
reg [151:0] s4_coarse;
reg [246:0] s4_checkpoint;
wire        s4_clk;

always @(posedge clk) begin
    if (reset) begin
        s4_valid <= 1'b0;
    end else begin
        s4_valid <= s3_valid;
    end
end

clock_gate u_s4_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(scan_en),
    .gated_clk  (s4_clk)
);

always @(posedge s4_clk) begin
    s4_chained    <= chained;
    s4_tag        <= s3_tag;
    s4_count      <= s3_count;
    s4_dir        <= s3_dir;
    s4_path       <= s3_path;
    s4_pointer    <= end_pointer;
    s4_offset     <= start_pointer[3:0];
    s4_coarse     <= coarse;
    s4_checkpoint <= checkpoint[246:0];
end

// outgoing bits, selected by the low start pointer bits
wire [31:0] outgoing;

hist_window u_window (
    .coarse  (s4_coarse),
    .offset  (s4_offset),
    .outgoing(outgoing)
);

// fold loop
wire [246:0] held;

hist_loop #(
    .LENGTHS(LENGTHS)
) u_loop (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (s4_valid),
    .chained   (s4_chained),
    .count     (s4_count),
    .dir       (s4_dir),
    .path      (s4_path),
    .outgoing  (outgoing),
    .checkpoint(s4_checkpoint),
    .held      (held)
);

// output stage
reg       s5_valid;
reg [5:0] s5_tag;
reg [2:0] s5_count;
reg [3:0] s5_dir;
reg [8:0] s5_pointer;

always @(posedge clk) begin
    if (reset) begin
        s5_valid <= 1'b0;
    end else begin
        s5_valid <= s4_valid;
    end
end

always @(posedge clk) begin
    s5_tag     <= s4_tag;
    s5_count   <= s4_count;
    s5_dir     <= s4_dir;
    s5_pointer <= s4_pointer;
end

// history output register
reg         hist_valid_q;
reg [5:0]   hist_tag_q;
reg [255:0] hist_data_q;
reg [3:0]   hist_bits_q;
reg [2:0]   hist_count_q;
wire        output_clk;

always @(posedge clk) begin
    if (reset) begin
        hist_valid_q <= 1'b0;
    end else begin
        hist_valid_q <= s5_valid;
    end
end

clock_gate u_output_gate (
    .clk        (clk),
    .enable     (s5_valid | hist_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
);

always @(posedge output_clk) begin
    if (reset || !s5_valid) begin
        hist_tag_q   <= 6'd0;
        hist_data_q  <= 256'd0;
        hist_bits_q  <= 4'd0;
        hist_count_q <= 3'd0;
    end else begin
        hist_tag_q   <= s5_tag;
        hist_data_q  <= {s5_pointer, held};
        hist_bits_q  <= s5_dir;
        hist_count_q <= s5_count;
    end
end

assign hist_valid = hist_valid_q;
assign hist_tag   = hist_tag_q;
assign hist_data  = hist_data_q;
assign hist_bits  = hist_bits_q;
assign hist_count = hist_count_q;

endmodule
