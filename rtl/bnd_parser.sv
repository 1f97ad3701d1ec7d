// Dispatch of MAC packets on the core clock.
module bnd_parser (
  // PACKET QUEUE
  input  logic [63:0]      packet_data,
  input  logic             packet_empty,
  output logic             packet_read,

  // FRAME TAGS OF THE LANES
  input  logic [1:0][23:0] frame_tags,

  // DESCRIPTORS
  output logic             descriptor_write,
  output logic [4:0]       descriptor_channel,
  output logic             descriptor_parity,
  output logic [1:0]       descriptor_slot,
  output logic [7:0]       descriptor_tag,
  output logic [5:0]       descriptor_first,
  output logic [5:0]       descriptor_last,
  output logic [2:0]       descriptor_modulation,

  // SETTINGS
  output logic [4:0]       settings_channel,
  output logic [2:0]       settings_activation,
  output logic             interval_settings_valid,
  input  logic             interval_settings_ready,
  output logic [11:0]      env_floor,
  output logic [7:0]       k_env,
  output logic [2:0]       window_log2,
  output logic [11:0]      code_floor,
  output logic [7:0]       k_unused,
  output logic [7:0]       k_active,
  output logic             frame_settings_valid,
  output logic [2:0]       cpm_log2,
  output logic [3:0]       intervals_minus_one,
  output logic [23:0]      ms_threshold,
  output logic [7:0]       ms_hits,

  // READ REQUESTS
  output logic             request_valid,
  output logic [1:0]       request_what,
  output logic [4:0]       request_channel,
  output logic [5:0]       request_minislot,
  output logic [1:0]       request_selector,
  output logic [7:0]       request_tag,

  // COUNTS
  output logic             refused
);

  localparam logic [1:0] TYPE_READ = 2'b00;
  localparam logic [1:0] TYPE_DESCRIPTOR = 2'b01;
  localparam logic [1:0] TYPE_INTERVAL = 2'b10;
  localparam logic [1:0] TYPE_FRAME = 2'b11;

  logic       valid;
  logic [1:0] packet_type;
  logic [4:0] channel;
  logic       channel_known;
  logic [1:0] channel_frame_tag [32];
  logic [1:0] next_frame_tag;
  logic       tag_matches;
  logic       reserved_unused;

  assign valid = !packet_empty;
  assign packet_type = packet_data[63:62];
  assign channel = packet_data[59:55];
  assign channel_known = channel <= 5'd23;

  // FRAME TAG CHECK
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      channel_frame_tag[index] = 2'd0;
    end
    for (int index = 0; index < 24; index++) begin
      channel_frame_tag[index] = frame_tags[index / 12][2 * (index % 12) +: 2];
    end
  end

  assign next_frame_tag = channel_frame_tag[channel] + 2'd1;
  assign tag_matches = packet_data[54:53] == next_frame_tag;

  // DISPATCH
  // Only interval settings can wait, while the products of the previous packet are formed.
  assign packet_read = valid && (packet_type != TYPE_INTERVAL || !channel_known || interval_settings_ready);
  assign refused = valid && (!channel_known || (packet_type == TYPE_DESCRIPTOR && !tag_matches));
  assign descriptor_write = valid && channel_known && packet_type == TYPE_DESCRIPTOR && tag_matches;
  assign interval_settings_valid = valid && channel_known && packet_type == TYPE_INTERVAL;
  assign frame_settings_valid = valid && channel_known && packet_type == TYPE_FRAME;
  // From release 1.6 a read request for a channel above 23 is refused and still answered, as what 3.
  assign request_valid = valid && packet_type == TYPE_READ;

  // FIELDS
  assign descriptor_channel = channel;
  assign descriptor_parity = packet_data[53];
  assign descriptor_slot = packet_data[52:51];
  assign descriptor_tag = packet_data[50:43];
  assign descriptor_first = packet_data[42:37];
  assign descriptor_last = packet_data[36:31];
  assign descriptor_modulation = packet_data[30:28];

  assign settings_channel = channel;
  assign settings_activation = packet_data[54:52];
  assign env_floor = packet_data[51:40];
  assign k_env = packet_data[39:32];
  assign window_log2 = packet_data[31:29];
  assign code_floor = packet_data[28:17];
  assign k_unused = packet_data[16:9];
  assign k_active = packet_data[8:1];
  assign cpm_log2 = packet_data[51:49];
  assign intervals_minus_one = packet_data[48:45];
  assign ms_threshold = packet_data[44:21];
  assign ms_hits = packet_data[20:13];

  assign request_what = channel_known ? packet_data[61:60] : 2'd3;
  assign request_channel = channel;
  assign request_minislot = packet_data[54:49];
  assign request_selector = packet_data[48:47];
  assign request_tag = packet_data[46:39];
  assign reserved_unused = packet_data[0];

endmodule
