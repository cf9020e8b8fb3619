// Completion write flits waiting for the NoC port, with the room that issued operations hold.
module flit_queue #(
  parameter int unsigned DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         push,
  input  logic [1:0]   push_kind,          // noc_kind of a write
  input  logic [127:0] push_flit,

  // READ SIDE
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [127:0] head_flit,
  input  logic         pop,

  // ROOM
  input  logic [1:0]   reserve,            // flits of the operation issued one cycle ago
  input  logic         sent,               // a completion flit left on the port
  output logic [$clog2(DEPTH+1)-1:0] room // flits that an issue may still reserve
);

  localparam int unsigned POINTER_BITS = $clog2(DEPTH);
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [129:0]            storage [DEPTH];

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [129:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_kind, push_flit};
    end

    assign storage[entry] = entry_data;
  end

  assign head_valid = count != '0;

  always_comb begin
    {head_kind, head_flit} = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        {head_kind, head_flit} = storage[entry];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // RESERVATION
  // Room is taken one cycle after the issue, from the operation's own stage register. No other
  // issue can fall into that cycle, so the pipeline sees the room as reserved at issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(sent);
    end
  end

  assign room = COUNT_BITS'(DEPTH) - reserved;

  // Every flit in the queue or still to come from the pipeline holds room.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
      assert (count <= reserved);
    end
  end

endmodule
