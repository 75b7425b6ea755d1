// Configuration words into the current state, tile clears and sensor settings.
module config_decode
  import depth_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       config_valid,    // oldest remaining lane is a configuration word
  input  logic [QUAD_W-1:0]          config_word,
  input  logic [STATES-1:0]          state_busy,      // late quads in flight per state number
  input  logic [SLOTS-1:0]           slot_busy,       // late quads in flight per slot
  input  logic [SLOTS-1:0]           queue_space,
  input  logic                       sensor_busy,
  output logic                       config_done,
  output logic [SLOTS-1:0]           entry_queues,
  output logic [ENTRY_W-1:0]         entry,
  output logic                       sensor_write,
  output logic [18:0]                sensor_settings,
  output logic [1:0]                 state_number,
  output logic [DEPTH_STATE_W-1:0]   depth_state,
  output logic [STENCIL_STATE_W-1:0] stencil_state
);

  logic [1:0] number_q;
  logic [DEPTH_STATE_W-1:0] depth_q;
  logic [STENCIL_STATE_W-1:0] stencil_q;

  logic [7:0] index;
  logic [63:0] value;
  logic is_depth;
  logic is_stencil;
  logic is_state;
  logic is_clear;
  logic is_sensor;
  logic [1:0] next_number;
  logic [1:0] clear_slot;
  logic state_go;
  logic clear_go;
  logic go;
  logic [DEPTH_STATE_W-1:0] next_depth;
  logic [STENCIL_STATE_W-1:0] next_stencil;
  logic unused_bits;

  // DECODE
  assign index = config_word[C_INDEX_LSB +: 8];
  assign value = config_word[63:0];
  assign is_depth = index == REG_DEPTH_STATE;
  assign is_stencil = index == REG_STENCIL_STATE;
  assign is_state = is_depth || is_stencil;
  assign is_clear = index == REG_TILE_CLEAR;
  assign is_sensor = index == REG_SENSOR;
  assign unused_bits = ^{config_word[QUAD_W-1:C_INDEX_LSB + 8], value[63:DEPTH_STATE_W]};

  // WAIT CONDITIONS
  // A new state reuses number (current + 1) mod 4, so it waits until no late
  // quad of that number is in flight. A clear waits for its own slot.
  assign next_number = number_q + 2'd1;
  assign clear_slot = value[TC_SLOT_LSB +: 2];
  assign state_go = !state_busy[next_number] && (&queue_space);
  assign clear_go = !slot_busy[clear_slot] && queue_space[clear_slot];

  always_comb begin
    if (is_state) begin
      go = state_go;
    end else if (is_clear) begin
      go = clear_go;
    end else if (is_sensor) begin
      go = !sensor_busy;
    end else begin
      go = 1'b1;
    end
  end

  assign config_done = config_valid && go;

  // CURRENT STATE
  assign next_depth = is_depth ? value[DEPTH_STATE_W-1:0] : depth_q;
  assign next_stencil = is_stencil ? value[STENCIL_STATE_W-1:0] : stencil_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_q <= 2'd0;
      depth_q <= '0;
      stencil_q <= '0;
    end else if (config_done && is_state) begin
      number_q <= next_number;
      depth_q <= next_depth;
      stencil_q <= next_stencil;
    end
  end

  assign state_number = number_q;
  assign depth_state = depth_q;
  assign stencil_state = stencil_q;

  // QUEUE ENTRY
  always_comb begin
    entry = '0;
    entry_queues = '0;
    if (is_state) begin
      entry[E_TYPE_LSB +: 2] = ENTRY_STATE;
      entry[E_STATE_NUMBER_LSB +: 2] = next_number;
      entry[E_DEPTH_STATE_LSB +: DEPTH_STATE_W] = next_depth;
      entry[E_STENCIL_STATE_LSB +: STENCIL_STATE_W] = next_stencil;
      entry_queues = '1;
    end else if (is_clear) begin
      entry[E_TYPE_LSB +: 2] = ENTRY_CLEAR;
      entry[E_CLEAR_DEPTH_LSB +: DEPTH_W] = value[TC_DEPTH_LSB +: DEPTH_W];
      entry[E_CLEAR_STENCIL_LSB +: STENCIL_W] = value[TC_STENCIL_LSB +: STENCIL_W];
      entry_queues[clear_slot] = 1'b1;
    end
  end

  // SENSOR SETTINGS
  assign sensor_write = config_done && is_sensor;
  assign sensor_settings = value[18:0];

endmodule
