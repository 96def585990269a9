// Decompressor and repair ring shifters

module bira_ring_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_load,
  input  logic        start_command,
  output logic        busy,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [7:0]  read_addr,
  input  logic        read_rvalid,
  input  logic [63:0] read_rdata,
  output logic [7:0]  ring_data,
  output logic [7:0]  ring_shift,
  output logic [7:0]  ring_update
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_HEADER,
    RING_FETCH,
    RING_WAIT,
    RING_ZERO,
    RING_SOLUTION,
    RING_UPDATE
  } ring_state_t;

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_REQUEST,
    READER_WAIT
  } reader_state_t;

  reader_state_t reader_state;
  logic          reader_header;
  logic [2:0]    reader_ring;
  logic [7:0]    heading;
  logic          header_wait;
  logic [7:0]    fetching;
  logic [7:0]    wanting;
  logic [7:0]    requests;
  logic [7:0]    active;
  logic [63:0]   cursors;
  logic          start_pending;
  logic          go;
  logic          deliver;
  logic          reader_free;
  logic          take_header;
  logic          take_word;
  logic [2:0]    take_ring;

  assign busy = |active;
  assign header_wait = |heading;

  // Take the rings' first and next words in turn, starting after the last
  // ring served, so a word waits for at most one word of each other ring.
  assign requests = fetching | wanting;

  always_comb begin
    take_ring = reader_ring;
    for (int step = 8; step >= 1; step--) begin
      if (requests[3'(int'(reader_ring) + step)]) begin
        take_ring = 3'(int'(reader_ring) + step);
      end
    end
  end

  // Start at once when idle. A start from the fuse loader during a shift is
  // kept and served afterwards, so the rings always end with the new image.
  // SHIFT during a shift is refused.
  assign go = !busy && (start_command || start_load || start_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (go) begin
      start_pending <= 1'b0;
    end else if (start_load) begin
      start_pending <= 1'b1;
    end
  end

  // Read the header first. A word request may follow a delivery in the same
  // cycle, but the header's waits a cycle, since its rings move on only then.
  assign deliver = (reader_state == READER_WAIT) && read_rvalid;
  assign reader_free = (reader_state == READER_IDLE) || deliver;
  assign take_header = (reader_state == READER_IDLE) && header_wait;
  assign take_word = reader_free && !take_header && (|requests);

  // image reader, one word in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_state <= READER_IDLE;
      reader_header <= 1'b0;
      reader_ring <= 3'd0;
      read_addr <= 8'h0;
    end else if (take_header) begin
      reader_state <= READER_REQUEST;
      reader_header <= 1'b1;
      reader_ring <= 3'd7;
      read_addr <= 8'h0;
    end else if (take_word) begin
      reader_state <= READER_REQUEST;
      reader_header <= 1'b0;
      reader_ring <= take_ring;
      read_addr <= cursors[8*take_ring +: 8];
    end else begin
      case (reader_state)
        READER_REQUEST: begin
          if (read_ready) begin
            reader_state <= READER_WAIT;
          end
        end
        READER_WAIT: begin
          if (read_rvalid) begin
            reader_state <= READER_IDLE;
          end
        end
        default: begin
          reader_state <= READER_IDLE;
        end
      endcase
    end
  end

  assign read_valid = (reader_state == READER_REQUEST);

  // one decompressor cursor, shifter and next word per ring
  for (genvar r = 0; r < 8; r++) begin : g_ring
    ring_state_t state;
    logic [7:0]  cursor;
    logic [5:0]  position;
    logic [5:0]  bit_count;
    logic [5:0]  zeros;
    logic        last;
    logic        tail;
    logic [33:0] solution;
    logic        want;
    logic        next_valid;
    logic [5:0]  next_zeros;
    logic        next_last;
    logic [33:0] next_solution;
    logic        word_end;
    logic        ring_end;
    logic [7:0]  segment;
    logic        word_in;
    logic        advance;
    logic        load;
    logic [5:0]  load_zeros;
    logic        load_last;
    logic [33:0] load_solution;
    logic        shift_flop;
    logic        data_flop;
    logic        update_flop;

    assign word_end = (bit_count == 6'd33);
    assign ring_end = word_end && (position == 6'd63);
    assign segment = read_rdata[8*r +: 8];
    assign word_in = deliver && !reader_header && (reader_ring == 3'(r));

    // ring status
    assign heading[r] = (state == RING_HEADER);
    assign fetching[r] = (state == RING_FETCH);
    assign wanting[r] = want;
    assign active[r] = (state != RING_IDLE);
    assign cursors[8*r +: 8] = cursor;

    // The next word is read while the current one shifts. It comes from the
    // buffer, or straight from the reader when both arrive in one cycle.
    assign advance = (state == RING_SOLUTION) && word_end && !ring_end && !last;
    assign load = ((state == RING_WAIT) && word_in) || (advance && (next_valid || word_in));
    assign load_zeros = next_valid ? next_zeros : read_rdata[39:34];
    assign load_last = next_valid ? next_last : read_rdata[40];
    assign load_solution = next_valid ? next_solution : read_rdata[33:0];

    // Stop at position 64 whatever the image holds, so a blank or corrupt
    // image still gives 64 words and one update on every ring.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= RING_IDLE;
      end else begin
        case (state)
          RING_IDLE: begin
            if (go) begin
              state <= RING_HEADER;
            end
          end
          RING_HEADER: begin
            if (deliver && reader_header && (segment == 8'h0)) begin
              state <= RING_ZERO;
            end else if (deliver && reader_header) begin
              state <= RING_FETCH;
            end
          end
          RING_FETCH: begin
            if (take_word && (take_ring == 3'(r))) begin
              state <= RING_WAIT;
            end
          end
          RING_WAIT: begin
            if (load && (load_zeros == 6'd0)) begin
              state <= RING_SOLUTION;
            end else if (load) begin
              state <= RING_ZERO;
            end
          end
          RING_ZERO: begin
            if (ring_end) begin
              state <= RING_UPDATE;
            end else if (word_end && !tail && (zeros == 6'd1)) begin
              state <= RING_SOLUTION;
            end
          end
          RING_SOLUTION: begin
            if (ring_end) begin
              state <= RING_UPDATE;
            end else if (word_end && last) begin
              state <= RING_ZERO;
            end else if (load && (load_zeros == 6'd0)) begin
              state <= RING_SOLUTION;
            end else if (load) begin
              state <= RING_ZERO;
            end else if (word_end) begin
              state <= RING_WAIT;
            end
          end
          default: begin
            state <= RING_IDLE;
          end
        endcase
      end
    end

    // position within the ring and bit within the word
    always_ff @(posedge clk) begin
      if (state == RING_HEADER) begin
        position <= 6'd0;
        bit_count <= 6'd0;
      end else if ((state == RING_ZERO) || (state == RING_SOLUTION)) begin
        bit_count <= word_end ? 6'd0 : bit_count + 6'd1;
        if (word_end) begin
          position <= position + 6'd1;
        end
      end
    end

    // segment cursor, the address of the next word to read
    always_ff @(posedge clk) begin
      if ((state == RING_HEADER) && deliver && reader_header) begin
        cursor <= segment;
      end else if (take_word && (take_ring == 3'(r))) begin
        cursor <= cursor + 8'd1;
      end
    end

    // Ask for the word after each one that is not LAST, and drop the request
    // when the ring ends.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        want <= 1'b0;
      end else if (load) begin
        want <= !load_last;
      end else if ((state == RING_UPDATE) || (take_word && (take_ring == 3'(r)))) begin
        want <= 1'b0;
      end
    end

    // next word, kept until the current one ends
    always_ff @(posedge clk) begin
      if (!rst_n || (state == RING_HEADER)) begin
        next_valid <= 1'b0;
      end else if (load) begin
        next_valid <= 1'b0;
      end else if (word_in && ((state == RING_ZERO) || (state == RING_SOLUTION))) begin
        next_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (word_in) begin
        next_zeros <= read_rdata[39:34];
        next_last <= read_rdata[40];
        next_solution <= read_rdata[33:0];
      end
    end

    // current token; tail marks the zeros after the last one
    always_ff @(posedge clk) begin
      if ((state == RING_HEADER) && deliver && reader_header) begin
        tail <= 1'b1;
      end else if (load) begin
        tail <= 1'b0;
        zeros <= load_zeros;
        last <= load_last;
        solution <= load_solution;
      end else if (state == RING_ZERO) begin
        if (word_end) begin
          zeros <= zeros - 6'd1;
        end
      end else if (state == RING_SOLUTION) begin
        solution <= {1'b0, solution[33:1]};
        if (word_end) begin
          tail <= last;
        end
      end
    end

    // registered ring outputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_flop <= 1'b0;
        data_flop <= 1'b0;
        update_flop <= 1'b0;
      end else begin
        shift_flop <= (state == RING_ZERO) || (state == RING_SOLUTION);
        data_flop <= (state == RING_SOLUTION) && solution[0];
        update_flop <= (state == RING_UPDATE);
      end
    end

    assign ring_shift[r] = shift_flop;
    assign ring_data[r] = data_flop;
    assign ring_update[r] = update_flop;
  end

endmodule
