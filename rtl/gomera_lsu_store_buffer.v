// ----------------------------------------------------------------------------
// gomera_lsu_store_buffer.v  Store buffer with age-limited forwarding
// ----------------------------------------------------------------------------

module gomera_lsu_store_buffer #(
  parameter DEPTH       = 8,
  parameter INDEX_WIDTH = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   alloc,
  input  wire [31:2]            alloc_addr,
  input  wire [31:0]            alloc_data,
  input  wire [6:0]             alloc_check,
  input  wire [3:0]             alloc_strb,
  input  wire                   alloc_parity,
  input  wire                   alloc_status,
  input  wire                   release_head,

  input  wire                   lookup,
  input  wire [19:2]            lookup_addr,
  input  wire [INDEX_WIDTH:0]   lookup_tail,
  input  wire [3:0]             copy_need,
  output reg                    copy_match,
  output wire                   copy_split,
  output wire [31:0]            copy_data,
  output wire [6:0]             copy_check,
  output wire [3:0]             copy_mask,

  output wire                   head_valid,
  output wire [31:2]            head_addr,
  output wire [31:0]            head_data,
  output wire [6:0]             head_check,
  output wire [3:0]             head_strb,
  output wire                   head_parity,
  output wire                   head_status,
  input  wire [INDEX_WIDTH-1:0] issue_index,
  output wire [31:2]            issue_addr,
  output wire [31:0]            issue_data,
  output wire [6:0]             issue_check,
  output wire [3:0]             issue_strb,
  output wire                   issue_parity,
  output wire                   issue_status,

  output reg  [INDEX_WIDTH:0]   head_pointer,
  output reg  [INDEX_WIDTH:0]   alloc_pointer,
  output reg  [INDEX_WIDTH:0]   count
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Bit INDEX_WIDTH of a pointer flips at every wrap, so equal pointers with
  // different wrap bits mean a full buffer.
  localparam integer          LAST_ENTRY = DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] LAST       = LAST_ENTRY[INDEX_WIDTH-1:0];

  function [INDEX_WIDTH:0] advance;
    input [INDEX_WIDTH:0] pointer;
    begin
      if (pointer[INDEX_WIDTH-1:0] == LAST) begin
        advance = {~pointer[INDEX_WIDTH], {INDEX_WIDTH{1'b0}}};
      end else begin
        advance = pointer + 1'b1;
      end
    end
  endfunction

  wire [INDEX_WIDTH-1:0] head_index;
  wire [INDEX_WIDTH-1:0] alloc_index;

  assign head_index  = head_pointer[INDEX_WIDTH-1:0];
  assign alloc_index = alloc_pointer[INDEX_WIDTH-1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer  <= {(INDEX_WIDTH+1){1'b0}};
      alloc_pointer <= {(INDEX_WIDTH+1){1'b0}};
      count         <= {(INDEX_WIDTH+1){1'b0}};
    end else begin
      if (alloc) begin
        alloc_pointer <= advance(alloc_pointer);
      end
      if (release_head) begin
        head_pointer <= advance(head_pointer);
      end
      if (alloc & ~release_head) begin
        count <= count + 1'b1;
      end else if (release_head & ~alloc) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  localparam WIDTH = 75;

  reg  [DEPTH-1:0]       valid;
  wire [DEPTH*WIDTH-1:0] payload;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
    end else begin
      if (alloc) begin
        valid[alloc_index] <= 1'b1;
      end
      if (release_head) begin
        valid[head_index] <= 1'b0;
      end
    end
  end

  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire             write_entry;
      wire             entry_clk;
      reg  [WIDTH-1:0] fields;

      assign write_entry = alloc & (alloc_index == entry);

      // Reset clocks every entry, so that the clear needs no edge of rst_n
      gomera_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry),
        .test_enable (scan_en | ~rst_n),
        .gated_clk   (entry_clk)
      );

      // A released entry keeps its payload until the next store takes the
      // slot, which a copy in cycle R relies on.
      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          fields <= {WIDTH{1'b0}};
        end else begin
          fields <= {alloc_status, alloc_parity, alloc_strb, alloc_check, alloc_data, alloc_addr};
        end
      end

      assign payload[entry*WIDTH +: WIDTH] = fields;
    end
  endgenerate

  // Field views of every entry
  wire [31:2] entry_addr   [0:DEPTH-1];
  wire [31:0] entry_data   [0:DEPTH-1];
  wire [6:0]  entry_check  [0:DEPTH-1];
  wire [3:0]  entry_strb   [0:DEPTH-1];
  wire        entry_parity [0:DEPTH-1];
  wire        entry_status [0:DEPTH-1];

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_field
      assign entry_addr[entry]   = payload[entry*WIDTH +: 30];
      assign entry_data[entry]   = payload[entry*WIDTH+30 +: 32];
      assign entry_check[entry]  = payload[entry*WIDTH+62 +: 7];
      assign entry_strb[entry]   = payload[entry*WIDTH+69 +: 4];
      assign entry_parity[entry] = payload[entry*WIDTH+73];
      assign entry_status[entry] = payload[entry*WIDTH+74];
    end
  endgenerate

  assign head_valid   = valid[head_index];
  assign head_addr    = entry_addr[head_index];
  assign head_data    = entry_data[head_index];
  assign head_check   = entry_check[head_index];
  assign head_strb    = entry_strb[head_index];
  assign head_parity  = entry_parity[head_index];
  assign head_status  = entry_status[head_index];

  assign issue_addr   = entry_addr[issue_index];
  assign issue_data   = entry_data[issue_index];
  assign issue_check  = entry_check[issue_index];
  assign issue_strb   = entry_strb[issue_index];
  assign issue_parity = entry_parity[issue_index];
  assign issue_status = entry_status[issue_index];

  // ==========================================================================
  // Forward match in A
  // ==========================================================================

  // Only entries allocated before the request's tail may forward to it
  reg  [DEPTH-1:0] older;
  reg  [DEPTH-1:0] match;
  wire             same_wrap;

  assign same_wrap = head_pointer[INDEX_WIDTH] == lookup_tail[INDEX_WIDTH];

  integer index;

  always @(*) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (same_wrap) begin
        older[index] = index >= head_index && index < lookup_tail[INDEX_WIDTH-1:0];
      end else begin
        older[index] = index >= head_index || index < lookup_tail[INDEX_WIDTH-1:0];
      end
      match[index] = valid[index] & older[index] & ~entry_status[index] &
                     (entry_addr[index][19:2] == lookup_addr);
    end
  end

  integer search;

  reg [DEPTH-1:0]       match_r;
  reg [INDEX_WIDTH-1:0] tail_r;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_r <= {DEPTH{1'b0}};
      tail_r  <= {INDEX_WIDTH{1'b0}};
    end else begin
      match_r <= match & {DEPTH{lookup}};
      tail_r  <= lookup_tail[INDEX_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Forward copy in R
  // ==========================================================================

  // The youngest older match is the first one found walking down from the
  // tail, wrapping past entry 0.
  reg [INDEX_WIDTH-1:0] below_index;
  reg                   below_found;
  reg [INDEX_WIDTH-1:0] any_index;
  reg [INDEX_WIDTH-1:0] youngest;

  always @(*) begin
    below_index = {INDEX_WIDTH{1'b0}};
    below_found = 1'b0;
    any_index   = {INDEX_WIDTH{1'b0}};
    copy_match  = 1'b0;
    for (search = 0; search < DEPTH; search = search + 1) begin
      if (match_r[search]) begin
        any_index  = search[INDEX_WIDTH-1:0];
        copy_match = 1'b1;
        if (search < tail_r) begin
          below_index = search[INDEX_WIDTH-1:0];
          below_found = 1'b1;
        end
      end
    end
    youngest = below_found ? below_index : any_index;
  end

  wire [DEPTH-1:0] others;

  assign others     = match_r & ~({{(DEPTH-1){1'b0}}, 1'b1} << youngest);
  assign copy_data  = entry_data[youngest];
  assign copy_check = entry_check[youngest];
  assign copy_mask  = entry_strb[youngest] & {4{copy_match}};
  assign copy_split = copy_match & ((copy_mask & copy_need) != copy_need) & (|others);

endmodule
