module fsa_bank_release_queue
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic [LEN_W-1:0]  push_len,

  input  logic              take,
  output logic              head_valid,
  output logic [PAGE_W-1:0] head_page,
  output logic [7:0]        head_count,
  output logic [1:0]        head_tail,

  output logic              credit
);

  localparam int DEPTH = RELEASE_QUEUE;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = PAGE_W + 8 + 2;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   used;
  logic                 empty;
  logic [LEN_W:0]       rounded_len;
  logic [7:0]           push_count;
  logic [1:0]           push_tail;
  logic [ENTRY_W-1:0]   push_entry;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 bypass;
  logic                 store;
  logic                 leave;
  logic                 advance;

  // rows to read and the last row's beats less one
  assign rounded_len = {1'b0, push_len} + (LEN_W+1)'(63);
  assign push_count = 8'(rounded_len >> 6);
  assign push_tail = 2'((push_len - LEN_W'(1)) >> 4);
  assign push_entry = {push_page, push_count, push_tail};

  assign empty = used == '0;
  assign bypass = empty & push;
  assign head_entry = empty ? push_entry : entry[read_pointer];
  assign head_valid = ~empty | push;
  assign {head_page, head_count, head_tail} = head_entry;

  assign leave = take & head_valid;
  assign store = push & ~(bypass & take);
  assign advance = leave & ~empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      credit <= 1'b0;
    end else begin
      if (store)
        write_pointer <= write_pointer + POINTER_W'(1);
      if (advance)
        read_pointer <= read_pointer + POINTER_W'(1);
      used <= used + (POINTER_W+1)'(store) - (POINTER_W+1)'(advance);
      credit <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (store)
      entry[write_pointer] <= push_entry;
  end

endmodule
