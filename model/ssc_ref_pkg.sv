// Reference model of the coalescer's function, shared by the top and slice testbenches.
package ssc_ref_pkg;

  // TYPES

  typedef struct packed {
    bit [39:0] addr;
    bit [63:0] data;
    bit [7:0]  be;
    bit [31:0] serial;  // arrival order over the whole run
    bit [31:0] cycle;   // edge that accepted the element
  } element_t;

  typedef struct packed {
    bit        valid;   // the beat has an error
    bit [1:0]  status;  // [0] order, [1] align, over all lanes
    bit [7:0]  index;   // details of the lowest lane with an error
    bit [2:0]  lane;
    bit        order;
    bit        align;
    bit [39:0] addr;
  } error_event_t;

  // RANDOM NUMBERS

  // A private generator keeps every run identical across simulators for one seed.
  class ssc_random;
    local bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      bit [63:0] value;
      if (bound == 0)
        return 0;
      value = next() % 64'(bound);
      return int'(value[31:0]);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    // Random map of eight lanes to eight distinct channels
    function bit [23:0] permutation();
      bit [2:0] order [8];
      bit [2:0] swap;
      int unsigned pick;
      bit [23:0] map;
      for (int i = 0; i < 8; i++)
        order[i] = 3'(i);
      for (int i = 7; i > 0; i--) begin
        pick = below(i + 1);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < 8; i++)
        map[3*i +: 3] = order[i];
      return map;
    endfunction
  endclass

  // LINE MERGE

  // Applies one element to a 64-byte line image; address bits [2:0] are not used.
  function automatic void merge_element(element_t element, inout bit [63:0] mask, inout bit [511:0] data);
    int unsigned position;
    for (int b = 0; b < 8; b++) begin
      if (element.be[b]) begin
        position = 8 * int'(element.addr[5:3]) + b;
        mask[position] = 1'b1;
        data[8*position +: 8] = element.data[8*b +: 8];
      end
    end
  endfunction

  function automatic bit same_bytes(bit [63:0] mask, bit [511:0] left, bit [511:0] right);
    for (int position = 0; position < 64; position++)
      if (mask[position] && left[8*position +: 8] != right[8*position +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // PENDING ELEMENTS OF ONE TAG

  // Elements of one line address in arrival order. Each number in starts is a
  // count of leading elements that the lines seen so far can have consumed.
  // It holds more than one count only while an element that changes nothing
  // (no byte enable, or a byte equal to the one it overwrites) leaves the
  // line boundary open.
  class ssc_tag_queue;
    element_t    elements[$];
    int unsigned starts[$];

    function new();
      starts.push_back(0);
    endfunction

    function int unsigned most_consumed();
      int unsigned most = 0;
      foreach (starts[i])
        if (starts[i] > most)
          most = starts[i];
      return most;
    endfunction

    function bit can_be_empty();
      return most_consumed() == elements.size();
    endfunction
  endclass

  // SCOREBOARD OF ONE CHANNEL

  class ssc_line_scoreboard;
    int unsigned  channel;
    ssc_tag_queue tags[bit [30:0]];
    int unsigned  elements_added;
    int unsigned  lines_matched;

    function new(int unsigned channel_number);
      channel = channel_number;
      elements_added = 0;
      lines_matched = 0;
    endfunction

    function void add(element_t element);
      bit [30:0] tag = element.addr[39:9];
      if (!tags.exists(tag))
        tags[tag] = new();
      tags[tag].elements.push_back(element);
      elements_added++;
    endfunction

    // Accepts a line when it equals the merge of the next one or more pending
    // elements of its tag. Returns an empty string, or the reason it failed.
    // first_cycle gives the acceptance edge of the line's first element.
    function string match_line(bit [30:0] tag, bit [63:0] mask, bit [511:0] data, output int unsigned first_cycle);
      ssc_tag_queue queue;
      int unsigned  next_starts[$];
      int unsigned  lowest;
      bit [63:0]    merged_mask;
      bit [511:0]   merged_data;
      bit           known;
      int unsigned  first;
      first_cycle = 0;
      if (!tags.exists(tag))
        return $sformatf("channel %0d line 0x%010h mask 0x%016h: no element was written to this line",
                         channel, {tag, 3'(channel), 6'b0}, mask);
      queue = tags[tag];
      foreach (queue.starts[i]) begin
        int unsigned start = queue.starts[i];
        merged_mask = '0;
        merged_data = '0;
        for (int unsigned stop = start; stop < queue.elements.size(); stop++) begin
          merge_element(queue.elements[stop], merged_mask, merged_data);
          if ((merged_mask & ~mask) != 0)
            break;
          if (merged_mask == mask && same_bytes(mask, merged_data, data)) begin
            known = 1'b0;
            foreach (next_starts[j])
              if (next_starts[j] == stop + 1)
                known = 1'b1;
            if (!known)
              next_starts.push_back(stop + 1);
          end
        end
      end
      first = queue.starts[0] < queue.elements.size() ? queue.starts[0] : 0;
      if (next_starts.size() == 0)
        return $sformatf("channel %0d line 0x%010h mask 0x%016h: not the merge of a prefix of its %0d pending elements (first pending serial %0d, byte enables 0x%02h)",
                         channel, {tag, 3'(channel), 6'b0}, mask,
                         queue.elements.size() - queue.most_consumed(),
                         queue.elements[first].serial, queue.elements[first].be);
      lowest = next_starts[0];
      foreach (next_starts[j])
        if (next_starts[j] < lowest)
          lowest = next_starts[j];
      first_cycle = queue.elements[first].cycle;
      for (int unsigned k = 0; k < lowest; k++)
        void'(queue.elements.pop_front());
      queue.starts.delete();
      foreach (next_starts[j])
        queue.starts.push_back(next_starts[j] - lowest);
      if (queue.elements.size() == 0)
        tags.delete(tag);
      lines_matched++;
      return "";
    endfunction

    // Nothing is pending once every tag can have been written out whole.
    function bit empty();
      foreach (tags[tag])
        if (!tags[tag].can_be_empty())
          return 1'b0;
      return 1'b1;
    endfunction

    // Nothing is pending under any explanation of the lines seen so far.
    function bit settled();
      return tags.num() == 0;
    endfunction

    function int unsigned pending();
      int unsigned count = 0;
      foreach (tags[tag])
        count += tags[tag].elements.size() - tags[tag].most_consumed();
      return count;
    endfunction

    // Acceptance edge of the oldest element that no explanation has written yet
    function bit oldest_pending(output int unsigned cycle, output int unsigned serial);
      bit found = 1'b0;
      int unsigned position;
      cycle = 0;
      serial = 0;
      foreach (tags[tag]) begin
        position = tags[tag].most_consumed();
        if (position < tags[tag].elements.size()) begin
          if (!found || tags[tag].elements[position].serial < serial) begin
            cycle = tags[tag].elements[position].cycle;
            serial = tags[tag].elements[position].serial;
          end
          found = 1'b1;
        end
      end
      return found;
    endfunction

    // Closes the open line boundaries after a completed flush.
    function void settle();
      tags.delete();
    endfunction

    function void clear();
      tags.delete();
    endfunction
  endclass

  // BYTE IMAGE OF L2

  class ssc_memory_image;
    bit [7:0] bytes[bit [39:0]];

    function void write_element(bit [39:0] addr, bit [63:0] data, bit [7:0] be);
      bit [39:0] base = {addr[39:3], 3'b000};
      for (int b = 0; b < 8; b++)
        if (be[b])
          bytes[base + 40'(b)] = data[8*b +: 8];
    endfunction

    function void write_beat(bit [34:0] beat_addr, bit [255:0] data, bit [31:0] mask);
      bit [39:0] base = {beat_addr, 5'b00000};
      for (int b = 0; b < 32; b++)
        if (mask[b])
          bytes[base + 40'(b)] = data[8*b +: 8];
    endfunction

    function bit lookup(bit [39:0] addr, output bit [7:0] value);
      value = 8'h00;
      if (!bytes.exists(addr))
        return 1'b0;
      value = bytes[addr];
      return 1'b1;
    endfunction

    function void clear();
      bytes.delete();
    endfunction

    // Counts the bytes in which two images differ and describes the first.
    function int unsigned compare(ssc_memory_image other, output string first);
      int unsigned differences = 0;
      bit [7:0] value;
      first = "";
      foreach (bytes[addr]) begin
        if (!other.lookup(addr, value) || value != bytes[addr]) begin
          if (differences == 0)
            first = $sformatf("byte 0x%010h expected 0x%02h, L2 holds %s", addr, bytes[addr],
                              other.bytes.exists(addr) ? $sformatf("0x%02h", value) : "nothing");
          differences++;
        end
      end
      foreach (other.bytes[addr]) begin
        if (!bytes.exists(addr)) begin
          if (differences == 0)
            first = $sformatf("byte 0x%010h written at L2 but by no element", addr);
          differences++;
        end
      end
      return differences;
    endfunction
  endclass

  // ORDER AND ALIGNMENT CHECK

  class ssc_order_model;
    bit       have_previous;
    bit [7:0] previous_index;

    function new();
      reset();
    endfunction

    function void reset();
      have_previous = 1'b0;
      previous_index = 8'h00;
    endfunction

    function error_event_t check_beat(bit [7:0] lane_valid, bit [63:0] index, bit [319:0] addr, bit last);
      error_event_t event_out = '0;
      bit order;
      bit align;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane]) begin
          order = have_previous && index[8*lane +: 8] <= previous_index;
          align = addr[40*lane +: 3] != 3'b000;
          if ((order || align) && !event_out.valid) begin
            event_out.valid = 1'b1;
            event_out.index = index[8*lane +: 8];
            event_out.lane = 3'(lane);
            event_out.order = order;
            event_out.align = align;
            event_out.addr = addr[40*lane +: 40];
          end
          event_out.status[0] |= order;
          event_out.status[1] |= align;
          have_previous = 1'b1;
          previous_index = index[8*lane +: 8];
        end
      end
      if (last)
        reset();
      return event_out;
    endfunction
  endclass

  // APB REGISTERS

  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_TIMEOUT     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_ERR_STATUS  = 12'h00C;
  localparam bit [11:0] REG_ERR_INFO    = 12'h010;
  localparam bit [11:0] REG_ERR_ADDR_LO = 12'h014;
  localparam bit [11:0] REG_ERR_ADDR_HI = 12'h018;

  localparam bit [15:0] TIMEOUT_RESET = 16'h0100;

  class ssc_register_model;
    bit        irq_enable;
    bit [15:0] timeout;
    bit [1:0]  error_status;
    bit        info_valid;
    bit [7:0]  info_index;
    bit [2:0]  info_lane;
    bit        info_order;
    bit        info_align;
    bit [39:0] error_addr;

    function new();
      reset();
    endfunction

    function void reset();
      irq_enable = 1'b0;
      timeout = TIMEOUT_RESET;
      error_status = 2'b00;
      info_valid = 1'b0;
      info_index = 8'h00;
      info_lane = 3'd0;
      info_order = 1'b0;
      info_align = 1'b0;
      error_addr = 40'h0;
    endfunction

    function void error_event(error_event_t error);
      if (!error.valid)
        return;
      error_status |= error.status;
      if (!info_valid) begin
        info_valid = 1'b1;
        info_index = error.index;
        info_lane = error.lane;
        info_order = error.order;
        info_align = error.align;
        error_addr = error.addr;
      end
    endfunction

    function bit mapped(bit [11:0] addr);
      return addr[11:2] <= REG_ERR_ADDR_HI[11:2];
    endfunction

    function void write(bit [11:0] addr, bit [31:0] data);
      case ({addr[11:2], 2'b00})
        REG_CTRL:
          irq_enable = data[0];
        REG_TIMEOUT:
          timeout = data[15:0];
        REG_ERR_STATUS: begin
          error_status = error_status & ~data[1:0];
          if (error_status == 2'b00)
            info_valid = 1'b0;
        end
        default: ;
      endcase
    endfunction

    // Expected read data and the bits that the model knows. STATUS is left to
    // the bench, and ERR_INFO gives only VALID once it has been cleared.
    function bit [31:0] read(bit [11:0] addr, output bit [31:0] known);
      known = 32'hFFFF_FFFF;
      case ({addr[11:2], 2'b00})
        REG_CTRL:
          return {31'b0, irq_enable};
        REG_TIMEOUT:
          return {16'b0, timeout};
        REG_STATUS: begin
          known = 32'hFFFF_FFF8;
          return 32'h0;
        end
        REG_ERR_STATUS:
          return {30'b0, error_status};
        REG_ERR_INFO: begin
          if (!info_valid)
            known = 32'h8000_0000;
          return {info_valid, 13'b0, info_align, info_order, 5'b0, info_lane, info_index};
        end
        REG_ERR_ADDR_LO: begin
          if (!info_valid)
            known = 32'h0;
          return error_addr[31:0];
        end
        REG_ERR_ADDR_HI: begin
          if (!info_valid)
            known = 32'hFFFF_FF00;
          return {24'b0, error_addr[39:32]};
        end
        default:
          return 32'h0;
      endcase
    endfunction

    function bit irq();
      return irq_enable && error_status != 2'b00;
    endfunction
  endclass

  // FLUSH HANDSHAKE

  localparam int FLUSH_IDLE     = 0;
  localparam int FLUSH_DRAINING = 1;
  localparam int FLUSH_DONE     = 2;

  // The top's four-phase flush as seen at the pins. step() runs once an edge
  // on the values sampled at that edge, before the edge's L2 beats are taken,
  // because a done seen at this edge was decided at the one before.
  //
  // Done may fall only after every slice has ended its flush. The marker's
  // fall passes the three network stages and the slice's input register
  // before a slice done can fall, so done falls no sooner than
  // RELEASE_EDGES edges after the request is first sampled low.
  localparam int unsigned RELEASE_EDGES = 4;

  class ssc_flush_model;
    int          state;
    bit          request_low_seen;   // the request was sampled low since done rose
    int unsigned request_low_cycle;
    int unsigned started;
    int unsigned completed;
    int unsigned start_cycle;
    int unsigned idle_cycle;         // first edge of the current idle phase

    function new();
      started = 0;
      completed = 0;
      start_cycle = 0;
      reset(0);
    endfunction

    function void reset(int unsigned cycle);
      state = FLUSH_IDLE;
      request_low_seen = 1'b0;
      request_low_cycle = 0;
      idle_cycle = cycle;
    endfunction

    // Returns a fault or an empty string. sampled is set at the edge that
    // starts a flush, done_rose at the first edge that shows done high.
    function string step(bit request, bit done, bit empty, int unsigned cycle,
                         output bit sampled, output bit done_rose);
      string fault = "";
      sampled = 1'b0;
      done_rose = 1'b0;
      case (state)
        FLUSH_IDLE:
          if (done)
            fault = "elem_flush_done is high with no flush under way";
        FLUSH_DRAINING:
          if (done) begin
            done_rose = 1'b1;
            if (!empty)
              fault = "elem_flush_done rose before every flushed byte was accepted at L2";
            state = FLUSH_DONE;
            request_low_seen = !request;
            request_low_cycle = cycle;
          end
        FLUSH_DONE: begin
          if (!done) begin
            if (!request_low_seen)
              fault = "elem_flush_done fell while the request was still high";
            else if (cycle - 1 - request_low_cycle < RELEASE_EDGES)
              fault = $sformatf("elem_flush_done fell %0d edges after the request fell, before the slices can have ended the flush",
                                cycle - 1 - request_low_cycle);
            state = FLUSH_IDLE;
            idle_cycle = cycle;
            completed++;
          end
          else if (!request && !request_low_seen) begin
            request_low_seen = 1'b1;
            request_low_cycle = cycle;
          end
        end
        default: ;
      endcase
      if (state == FLUSH_IDLE && request) begin
        state = FLUSH_DRAINING;
        sampled = 1'b1;
        start_cycle = cycle;
        started++;
      end
      return fault;
    endfunction

    function bit busy();
      return state != FLUSH_IDLE;
    endfunction
  endclass

endpackage
