// Descriptor ingress: pin registers, a three-beat skid queue and the per-beat decode.
module desc_ingress
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NUM_QUEUES = 22
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PINS
  input  logic [255:0] desc_tdata,
  input  logic [22:0]  desc_tuser,
  input  logic         desc_tlast,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic         ingress_open,

  // HEAD BEAT TO THE PARSER
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [1:0]   beat_kind,         // first beat: chain, configuration, firmware completion, malformed
  output logic [4:0]   beat_queue,
  output logic [15:0]  beat_head,
  output logic [1:0]   beat_type,         // first beat: 0 read, 1 write, 2 flush, 3 unsupported
  output logic         beat_length16,
  output logic         beat_length_zero,
  output logic         beat_length_over,  // above 65,536 bytes
  output logic         beat_write,
  output logic         beat_indirect,
  output logic         beat_address_odd,  // not a multiple of 4
  output logic         beat_start_off,    // starts off a page boundary
  output logic         beat_end_off,      // ends off a page boundary
  output logic [5:0]   beat_pages         // pages touched
);

  localparam int unsigned DEPTH = 3;

  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [1:0]   kind;
    logic [4:0]   virtqueue;
    logic [15:0]  head;
    logic [1:0]   request;
    logic         length16;
    logic         length_zero;
    logic         length_over;
    logic         write;
    logic         indirect;
    logic         address_odd;
    logic         start_off;
    logic         end_off;
    logic [5:0]   pages;
  } beat_t;

  // PIN REGISTERS
  logic         pin_clk;
  logic [255:0] pin_data;
  logic [22:0]  pin_user;
  logic         pin_last;
  logic         pin_tvalid;
  logic         pin_ready;
  logic         pin_valid;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (desc_tready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= desc_tdata;
    pin_user <= desc_tuser;
    pin_last <= desc_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_tvalid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_tvalid <= desc_tvalid;
      pin_ready <= desc_tready;
    end
  end

  assign pin_valid = pin_tvalid & pin_ready;

  // PACKET START
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b1;
    end else if (pin_valid) begin
      start <= pin_last;
    end
  end

  // DECODE
  logic [11:0] offset;
  logic [31:0] length;
  logic [15:0] flags;
  logic [31:0] request;
  logic [7:0]  operation;
  logic [4:0]  virtqueue;
  logic        queue_bad;
  logic [1:0]  kind;
  logic [12:0] end_offset;
  logic [1:0]  end_pages;
  beat_t       incoming;

  assign offset = pin_data[11:0];
  assign length = pin_data[95:64];
  assign flags = pin_data[111:96];
  assign request = pin_data[159:128];
  assign operation = pin_data[7:0];
  assign virtqueue = pin_user[6:2];
  assign queue_bad = 32'(virtqueue) >= NUM_QUEUES;

  always_comb begin
    case (pin_user[1:0])
      KIND_CHAIN:  kind = KIND_CHAIN;
      KIND_CONFIG: kind = (queue_bad || (operation != CFG_QUEUE && operation != CFG_WINDOW)) ? KIND_RESERVED : KIND_CONFIG;
      KIND_FW_CPL: kind = queue_bad ? KIND_RESERVED : KIND_FW_CPL;
      default:     kind = KIND_RESERVED;
    endcase
  end

  // Pages touched are the whole pages of the length plus what the offset and the remainder add.
  assign end_offset = 13'(offset) + 13'(length[11:0]);
  assign end_pages = {1'b0, end_offset[12]} + {1'b0, end_offset[11:0] != 12'd0};

  always_comb begin
    incoming.data = pin_data;
    incoming.first = start;
    incoming.last = pin_last;
    incoming.kind = kind;
    incoming.virtqueue = virtqueue;
    incoming.head = pin_user[22:7];
    case (request)
      VIRTIO_T_IN:    incoming.request = 2'd0;
      VIRTIO_T_OUT:   incoming.request = 2'd1;
      VIRTIO_T_FLUSH: incoming.request = 2'd2;
      default:        incoming.request = 2'd3;
    endcase
    incoming.length16 = length == 32'd16;
    incoming.length_zero = length == 32'd0;
    incoming.length_over = length > 32'd65536;
    incoming.write = flags[DESC_F_WRITE];
    incoming.indirect = flags[DESC_F_INDIRECT];
    incoming.address_odd = offset[1:0] != 2'd0;
    incoming.start_off = offset != 12'd0;
    incoming.end_off = end_offset[11:0] != 12'd0;
    incoming.pages = 6'(length[16:12]) + 6'(end_pages);
  end

  // SKID QUEUE
  // The head is always entry 0, so the parser works from a register.
  beat_t             entry [DEPTH];
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              pop;
  logic [1:0]        position;
  logic [DEPTH-1:0]  load;
  logic [DEPTH-1:0]  fill;

  assign pop = beat_take;
  assign position = count - {1'b0, pop};
  assign count_next = position + {1'b0, pin_valid};

  for (genvar i = 0; i < DEPTH; i++) begin : place
    logic  entry_clk;
    beat_t source;

    beat_t stored;

    assign fill[i] = pin_valid && position == 2'(i);

    if (i == DEPTH - 1) begin : tail
      assign load[i] = fill[i];
      assign source = incoming;
    end else begin : body
      assign load[i] = fill[i] || (pop && 2'(i + 1) < count);
      assign source = fill[i] ? incoming : entry[i + 1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= source;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      desc_tready <= 1'b0;
    end else begin
      count <= count_next;
      desc_tready <= ingress_open && ({1'b0, count_next} + {2'b0, desc_tready}) <= 3'd2;
    end
  end

  // HEAD
  assign beat_valid = count != 2'd0;
  assign beat_data = entry[0].data;
  assign beat_first = entry[0].first;
  assign beat_last = entry[0].last;
  assign beat_kind = entry[0].kind;
  assign beat_queue = entry[0].virtqueue;
  assign beat_head = entry[0].head;
  assign beat_type = entry[0].request;
  assign beat_length16 = entry[0].length16;
  assign beat_length_zero = entry[0].length_zero;
  assign beat_length_over = entry[0].length_over;
  assign beat_write = entry[0].write;
  assign beat_indirect = entry[0].indirect;
  assign beat_address_odd = entry[0].address_odd;
  assign beat_start_off = entry[0].start_off;
  assign beat_end_off = entry[0].end_off;
  assign beat_pages = entry[0].pages;

endmodule
