module lsc_sm_port #(
  parameter logic SM = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           bist_active,
  input  logic           scan_shift,

  // the four tiles
  input  logic [3:0]     tile_busy,
  input  logic [3:0]     tile_req_valid,
  output logic [3:0]     tile_req_ready,
  input  logic [4*41-1:0]  tile_req_tag,
  input  logic [4*4-1:0]   tile_req_sector,
  input  logic [4*128-1:0] tile_req_bytes,
  input  logic [4*8-1:0]   tile_req_wtag,

  // the four tables
  output logic [4*7-1:0] table_write_entry,
  output logic [3:0]     table_read_valid,
  output logic [6:0]     table_read_entry,
  input  logic [4*64-1:0] table_read_data,

  // l1 request port
  output logic           l1_req_valid,
  input  logic           l1_req_ready,
  output logic [40:0]    l1_req_tag,
  output logic [3:0]     l1_req_sector,
  output logic [127:0]   l1_req_bytes,
  output logic [9:0]     l1_req_id,
  output logic [7:0]     l1_req_wtag,

  // pending-table read port
  input  logic           pt_rd_valid,
  output logic           pt_rd_ready,
  input  logic [9:0]     pt_rd_id,
  output logic           pt_rd_data_valid,
  output logic [63:0]    pt_rd_data,

  // status
  output logic           l1_taken,
  output logic           pt_free_read,
  output logic           pt_foreign_read,
  output logic           idle
);

  typedef struct packed {
    logic [40:0]  tag;
    logic [3:0]   sector;
    logic [127:0] bytes;
    logic [7:0]   wtag;
    logic [1:0]   tile;
    logic [6:0]   entry;
  } request_t;

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] candidate;
    choice = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        choice = candidate;
      end
    end
    return choice;
  endfunction

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // lowest set bit in two levels, groups of eight first, to keep the
  // priority chains short
  function automatic logic [6:0] lowest_of_128(input logic [127:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_low;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_8(bits[8*g +: 8]);
    end
    group = lowest_of_16(group_any);
    return {group, group_low[group]};
  endfunction

  function automatic logic [127:0] lowest_onehot_of_128(input logic [127:0] bits);
    logic [15:0]  group_any;
    logic [15:0]  group_first;
    logic [127:0] onehot;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & ((16'd1 << g) - 16'd1));
    end
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 8; b++) begin
        onehot[8*g + b] = group_first[g] & bits[8*g + b] & ~|(bits[8*g +: 8] & ((8'd1 << b) - 8'd1));
      end
    end
    return onehot;
  endfunction

  logic [3:0]        grant;
  logic [3:0]        grant_d;
  logic [1:0]        owner;
  logic [1:0]        owner_d;
  logic [3:0]        transfer;
  logic              any_transfer;
  logic [3:0]        eligible;
  logic [3:0]        waiting;
  logic [3:0]        parked;
  logic              room_d;

  logic [3:0][127:0] avail;
  logic [3:0]        all_free;
  logic [3:0][6:0]   next_entry;
  logic [3:0]        next_valid;
  logic [3:0]        next_valid_d;
  logic [3:0]        renew;
  logic [3:0]        release_entry;

  logic              head_valid;
  logic              spare_valid;
  request_t          head;
  request_t          spare;
  request_t          incoming;
  logic              take;

  logic              read_ready;
  logic              read_taken;
  logic              rd1_valid;
  logic [9:0]        rd1_id;
  logic              rd1_own;
  logic [1:0]        rd1_table;
  logic [6:0]        rd1_entry;
  logic              rd1_free;
  logic              rd1_hit;
  logic              rd2_valid;
  logic [3:0]        rd2_select;
  logic              rd3_valid;
  logic [3:0]        rd3_select;
  logic              out_valid;
  logic [63:0]       out_data;
  logic [63:0]       read_mux;

  // free lists
  // the next entry of each table is taken out of its free list as soon as it
  // is chosen, so a tile can be granted again in the following cycle without
  // the choice having to exclude the entry being allocated
  for (genvar j = 0; j < 4; j++) begin : g_table
    logic [127:0] reserve;
    logic [127:0] reserved;

    assign renew[j]         = transfer[j] | ~next_valid[j];
    assign next_valid_d[j]  = renew[j] ? |avail[j] : 1'b1;
    assign reserve          = renew[j] ? lowest_onehot_of_128(avail[j]) : 128'd0;
    assign release_entry[j] = rd1_hit & (rd1_table == 2'(j));
    assign reserved         = next_valid[j] ? (128'd1 << next_entry[j]) : 128'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        avail[j]      <= '1;
        next_valid[j] <= 1'b0;
      end else begin
        avail[j]      <= (avail[j] & ~reserve) | (release_entry[j] ? (128'd1 << rd1_entry) : 128'd0);
        next_valid[j] <= next_valid_d[j];
      end
    end

    always_ff @(posedge clk) begin
      if (renew[j]) begin
        next_entry[j] <= lowest_of_128(avail[j]);
      end
    end

    assign all_free[j] = &(avail[j] | reserved);

    assign table_write_entry[7*j +: 7] = next_entry[j];
  end

  // round-robin grant
  // requests already seen come first, then the grant stays on or parks at a
  // busy tile, so an uncontended tile finds its grant waiting
  assign transfer     = grant & tile_req_valid;
  assign any_transfer = |transfer;
  assign eligible     = next_valid_d & {4{~bist_active}};
  assign waiting      = tile_req_valid & ~transfer & eligible;
  assign parked       = tile_busy & eligible;

  always_comb begin
    if (|waiting) begin
      owner_d = round_robin(waiting, owner);
    end else if (parked[owner]) begin
      owner_d = owner;
    end else if (|parked) begin
      owner_d = round_robin(parked, owner);
    end else begin
      owner_d = owner;
    end
  end

  // grant only if the queue holds at most one entry after this edge
  assign room_d  = take | ~(spare_valid | (head_valid & any_transfer));
  assign grant_d = room_d ? ((4'd1 << owner_d) & eligible) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'd0;
      owner <= 2'd0;
    end else begin
      grant <= grant_d;
      owner <= owner_d;
    end
  end

  assign tile_req_ready = grant;

  // l1 output queue
  assign incoming.tag    = tile_req_tag[41*owner +: 41];
  assign incoming.sector = tile_req_sector[4*owner +: 4];
  assign incoming.bytes  = tile_req_bytes[128*owner +: 128];
  assign incoming.wtag   = tile_req_wtag[8*owner +: 8];
  assign incoming.tile   = owner;
  assign incoming.entry  = next_entry[owner];

  assign take = head_valid & ~scan_shift & l1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      head_valid  <= spare_valid | any_transfer;
      spare_valid <= spare_valid & any_transfer;
    end else begin
      head_valid  <= head_valid | any_transfer;
      spare_valid <= head_valid & (spare_valid | any_transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (take && spare_valid) begin
      head <= spare;
    end else if (take || !head_valid) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (take || !spare_valid) begin
      spare <= incoming;
    end
  end

  assign l1_req_valid  = head_valid & ~scan_shift;
  assign l1_req_tag    = head.tag;
  assign l1_req_sector = head.sector;
  assign l1_req_bytes  = head.bytes;
  assign l1_req_id     = {SM, head.tile, head.entry};
  assign l1_req_wtag   = head.wtag;

  // read entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= ~bist_active;
    end
  end

  assign pt_rd_ready = read_ready & ~scan_shift;
  assign read_taken  = pt_rd_valid & pt_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
    end else begin
      rd1_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    rd1_id <= pt_rd_id;
  end

  // free check
  assign rd1_own   = rd1_id[9] == SM;
  assign rd1_table = rd1_id[8:7];
  assign rd1_entry = rd1_id[6:0];
  assign rd1_free  = avail[rd1_table][rd1_entry] | (next_valid[rd1_table] & (next_entry[rd1_table] == rd1_entry));
  assign rd1_hit   = rd1_valid & rd1_own & ~rd1_free;

  for (genvar j = 0; j < 4; j++) begin : g_read
    assign table_read_valid[j] = rd1_valid & rd1_own & (rd1_table == 2'(j));
  end

  assign table_read_entry = rd1_entry;

  // data return, three edges after the read is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd2_valid  <= 1'b0;
      rd2_select <= 4'd0;
      rd3_valid  <= 1'b0;
      rd3_select <= 4'd0;
      out_valid  <= 1'b0;
    end else begin
      rd2_valid  <= rd1_valid;
      rd2_select <= rd1_hit ? (4'd1 << rd1_table) : 4'd0;
      rd3_valid  <= rd2_valid;
      rd3_select <= rd2_select;
      out_valid  <= rd3_valid;
    end
  end

  always_comb begin
    read_mux = 64'd0;
    for (int j = 0; j < 4; j++) begin
      read_mux = read_mux | (table_read_data[64*j +: 64] & {64{rd3_select[j]}});
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_mux;
  end

  assign pt_rd_data_valid = out_valid & ~scan_shift;
  assign pt_rd_data       = out_data;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_taken        <= 1'b0;
      pt_free_read    <= 1'b0;
      pt_foreign_read <= 1'b0;
      idle            <= 1'b0;
    end else begin
      l1_taken        <= take;
      pt_free_read    <= rd1_valid & rd1_own & rd1_free;
      pt_foreign_read <= rd1_valid & ~rd1_own;
      idle            <= ~head_valid & ~rd1_valid & ~rd2_valid & ~rd3_valid & ~out_valid
                       & ~(|tile_busy) & (&all_free);
    end
  end

endmodule
