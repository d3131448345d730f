// Texture stream input
module stream_input
  import sfb_pkg::*;
#(
  parameter int COALESCE_WINDOW = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic tex_valid,
  input  logic tex_config,
  input  logic [7:0] tex_lane_valid,
  input  logic [23:0] tex_map,
  input  logic [103:0] tex_u,
  input  logic [103:0] tex_v,
  input  logic [31:0] tex_mip,
  input  logic [63:0] tex_lerp,
  input  logic [63:0] tex_area,
  output logic ready,
  input  logic advance,
  input  logic hold,
  input  logic [7:0][1:0] size_code,
  output logic beat_valid,
  output lane_t [7:0] beat,
  output logic [7:0][1:0] beat_size,
  output logic config_valid,
  output lane_t config_lane
);

  // A window of 16 pairs two beats transferred in consecutive cycles
  localparam bit PAIRED = COALESCE_WINDOW == 16;

  logic input_enable;
  logic input_clk;
  logic input_valid;
  logic input_config;
  logic [7:0] input_lane_valid;
  logic [23:0] input_map;
  logic [103:0] input_u;
  logic [103:0] input_v;
  logic [31:0] input_mip;
  logic [63:0] input_lerp;
  logic [63:0] input_area;
  lane_t [7:0] input_lanes;
  logic input_taken;
  logic input_adjacent;
  logic input_full;

  logic skid_open;
  logic skid_clk;
  logic skid_full;
  logic skid_config;
  logic skid_adjacent;
  lane_t [7:0] skid_lanes;

  logic head_valid;
  logic head_config;
  logic head_adjacent;
  lane_t [7:0] head_lanes;
  logic head_leaves;
  logic window_open;
  logic bubble;
  logic config_seen;
  logic [1:0] occupancy;

  // Input register
  clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_enable),
    .gated_clk(input_clk)
  );

  // Capture the pins with no logic in front, because the stream leaves only 350 ps inside the block.
  // The register holds a beat by gating its clock instead of through an enable multiplexer.
  always_ff @(posedge input_clk) begin
    input_valid <= tex_valid;
    input_config <= tex_config;
    input_lane_valid <= tex_lane_valid;
    input_map <= tex_map;
    input_u <= tex_u;
    input_v <= tex_v;
    input_mip <= tex_mip;
    input_lerp <= tex_lerp;
    input_area <= tex_area;
  end

  // Unpack the lanes
  for (genvar i = 0; i < LANES; i++) begin : g_unpack
    assign input_lanes[i].lane_valid = input_lane_valid[i];
    assign input_lanes[i].map = input_map[3*i +: 3];
    assign input_lanes[i].u = input_u[13*i +: 13];
    assign input_lanes[i].v = input_v[13*i +: 13];
    assign input_lanes[i].mip = input_mip[4*i +: 4];
    assign input_lanes[i].lerp = input_lerp[8*i +: 8];
    assign input_lanes[i].area = input_area[8*i +: 8];
  end

  // Mark a beat that lands behind a full input register as adjacent, because a held beat keeps ready low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_taken <= 1'b0;
      input_adjacent <= 1'b0;
    end else if (input_enable) begin
      input_taken <= ready;
      input_adjacent <= input_full;
    end
  end

  assign input_full = input_valid && input_taken;

  // Skid register
  assign skid_open = skid_full ? head_leaves : !head_leaves;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_open && input_full),
    .test_enable(scan_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_config <= input_config;
    skid_adjacent <= input_adjacent;
    skid_lanes <= input_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
    end else if (skid_open) begin
      skid_full <= input_full;
    end
  end

  // Load the input register unless it must keep a beat that has nowhere to go
  assign input_enable = !input_full || !skid_full || head_leaves;

  // Select the oldest beat
  assign head_valid = skid_full || input_full;
  assign head_config = skid_full ? skid_config : input_config;
  assign head_adjacent = skid_full ? skid_adjacent : input_adjacent;
  assign head_lanes = skid_full ? skid_lanes : input_lanes;

  // Insert a bubble where a stall has closed the gap between the two beats of an open window, which were not
  // transferred back to back
  assign bubble = PAIRED && window_open && !head_adjacent;

  // Hand the head to the weighting stage or to configuration control
  assign config_valid = head_valid && head_config && !hold;
  assign beat_valid = head_valid && !head_config && !hold && !bubble;
  assign head_leaves = config_valid || (beat_valid && advance);
  assign beat = head_lanes;
  assign config_lane = head_lanes[0];

  // Track the open window
  // A step that carries a beat opens a window or closes the open one, as the sort units' first_valid does. Below a
  // window of 16 the flag is unread and keeps the plain register that the window-8 netlist was synthesised from.
  if (PAIRED) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_open <= 1'b0;
      end else if (advance) begin
        window_open <= beat_valid && !window_open;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_open <= 1'b0;
      end else if (advance) begin
        window_open <= beat_valid;
      end
    end
  end

  // Look up each lane's region size
  for (genvar i = 0; i < LANES; i++) begin : g_size
    assign beat_size[i] = size_code[head_lanes[i].map];
  end

  // Raise ready only if one register stays free after this edge, counting a beat that may arrive at it.
  // The beat that ready admits lands a cycle later, when the stall may still last.
  assign occupancy = {1'b0, input_full} + {1'b0, skid_full} + {1'b0, ready} - {1'b0, head_leaves};
  assign config_seen = (input_full && input_config) || (skid_full && skid_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !hold && !config_seen && occupancy <= 2'd1;
    end
  end

endmodule
