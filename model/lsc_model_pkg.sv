package lsc_model_pkg;

  localparam int LANES = 8;

  typedef struct packed {
    logic [LANES-1:0]       active;
    logic [LANES-1:0][47:0] addr;
    logic [LANES-1:0][2:0]  size;
    logic [LANES-1:0][7:0]  wtag;
  } pass_t;

  typedef struct packed {
    logic [40:0]          tag;
    logic [3:0]           sector;
    logic [127:0]         bytes;
    logic [7:0]           wtag;
    logic [LANES*8-1:0]   lanes;
  } request_t;

  typedef struct packed {
    logic misaligned;
    logic size_error;
    logic mixed_wtag;
  } flags_t;

  // Methods of a class are compiled once, where package functions are copied
  // into every caller by the bench simulator.
  class lsc_model;
    static function logic lane_taken(pass_t pass, int lane);
      return pass.active[lane] && pass.size[lane] <= 3'd4;
    endfunction

    static function logic [6:0] lane_offset(pass_t pass, int lane);
      logic [6:0] offset;
      offset = pass.addr[lane][6:0];
      for (int b = 0; b < 7; b++)
        if (b < pass.size[lane])
          offset[b] = 1'b0;
      return offset;
    endfunction

    // offset bits above the size, then a one, then size zeros
    static function logic [7:0] lane_code(pass_t pass, int lane);
      int size;
      logic [6:0] offset;
      size = pass.size[lane];
      offset = lane_offset(pass, lane);
      return {offset, 1'b0} | (8'd1 << size);
    endfunction

    static function logic [127:0] lane_bytes(pass_t pass, int lane);
      logic [127:0] bytes;
      int offset;
      bytes = '0;
      offset = lane_offset(pass, lane);
      for (int b = 0; b < (1 << pass.size[lane]); b++)
        bytes[offset + b] = 1'b1;
      return bytes;
    endfunction

    static function flags_t pass_flags(pass_t pass);
      flags_t flags;
      logic [7:0] first_wtag;
      logic seen;
      flags = '0;
      seen = 1'b0;
      first_wtag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass.active[lane] && pass.size[lane] > 3'd4)
          flags.size_error = 1'b1;
        if (lane_taken(pass, lane)) begin
          if ((pass.addr[lane][6:0] & ((7'd1 << pass.size[lane]) - 7'd1)) != 7'd0)
            flags.misaligned = 1'b1;
          if (seen && pass.wtag[lane] != first_wtag)
            flags.mixed_wtag = 1'b1;
          if (!seen)
            first_wtag = pass.wtag[lane];
          seen = 1'b1;
        end
      end
      return flags;
    endfunction

    // one request per distinct line tag, in increasing tag order
    static function void coalesce(input pass_t pass, output request_t requests[$]);
      logic [40:0] tags[$];
      logic [40:0] tag;
      request_t request;
      bit first;
      bit known;

      requests.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_taken(pass, lane)) begin
          tag = pass.addr[lane][47:7];
          known = 1'b0;
          foreach (tags[i])
            if (tags[i] == tag)
              known = 1'b1;
          if (!known)
            tags.push_back(tag);
        end
      end
      tags.sort();

      foreach (tags[i]) begin
        request = '0;
        request.tag = tags[i];
        first = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_taken(pass, lane) && pass.addr[lane][47:7] == tags[i]) begin
            if (first)
              request.wtag = pass.wtag[lane];
            first = 1'b0;
            request.sector[lane_offset(pass, lane) >> 5] = 1'b1;
            request.bytes |= lane_bytes(pass, lane);
            request.lanes[8*lane +: 8] = lane_code(pass, lane);
          end
        end
        requests.push_back(request);
      end
    endfunction
  endclass

  function automatic flags_t pass_flags(pass_t pass);
    return lsc_model::pass_flags(pass);
  endfunction

  function automatic void coalesce(input pass_t pass, output request_t requests[$]);
    lsc_model::coalesce(pass, requests);
  endfunction

endpackage
