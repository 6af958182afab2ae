// ===========================================================================
// derandomizer.sv : two-bank event store with read buffer
// ===========================================================================

module derandomizer
  import daq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        chip_rst_n,
  input  logic        scan_en,
  input  logic        event_start,
  output logic [9:0]  event_base,
  output logic        space_ok,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        event_done,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic [9:0]  busy_level,
  input  logic        queue_full,
  output logic        busy,
  output logic [10:0] words
);

  localparam int          BUFFER_DEPTH = 4;
  localparam logic [9:0]  EVENT_SIZE   = 10'(EVENT_WORDS);
  localparam logic [4:0]  LAST_INDEX   = 5'(EVENT_WORDS - 1);
  localparam logic [10:0] SPACE_LIMIT  = 11'(DERAND_WORDS - EVENT_WORDS);

  logic        base_clk;
  logic        words_clk;
  logic        ready_clk;
  logic        pointer_clk;
  logic [3:0]  buffer_clk;
  logic [3:0]  buffer_write;
  logic [10:0] ready_words;
  logic [9:0]  read_pointer;
  logic [8:0]  second_row;
  logic [4:0]  read_index;
  logic [4:0]  index_next;
  logic [2:0]  room;
  logic        read_first;
  logic        read_second;
  logic [1:0]  reads;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [8:0]  bank_address [2];
  logic [63:0] bank_data [2];

  logic [1:0]  flight_count;
  logic        flight_bank;
  logic [1:0]  flight_last;

  logic [64:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic        pop;

  // ---------------------------------------------------------------------------
  // Space and fill
  // ---------------------------------------------------------------------------

  // words counts the addresses given to events and not yet read out, so the
  // event being built counts from its start. ready_words counts the words of
  // finished events that are still to be read.
  assign space_ok = (words <= SPACE_LIMIT);

  // Each gate here stays open while its reset is asserted. A synchronized
  // reset that starts low in simulation makes no edge, and the registers
  // then take their reset value at clock edges only.
  clock_gate u_base_gate (
    .clk       (clk),
    .enable    (!rst_n || event_start),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_base <= 10'd0;
    end else begin
      event_base <= event_base + EVENT_SIZE;
    end
  end

  // The counts change only with an event or a read
  clock_gate u_words_gate (
    .clk       (clk),
    .enable    (!rst_n || event_start || reads != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= 11'd0;
    end else begin
      words <= words + (event_start ? 11'(EVENT_WORDS) : 11'd0) - 11'(reads);
    end
  end

  clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (!rst_n || event_done || reads != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_words <= 11'd0;
    end else begin
      ready_words <= ready_words + (event_done ? 11'(EVENT_WORDS) : 11'd0) - 11'(reads);
    end
  end

  // Read by the transmit domain, so a core reset clears it on the clock
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      busy <= 1'b0;
    end else if (!clocked_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (words > {1'b0, busy_level}) || queue_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------

  // Bank b holds the addresses with bit 0 = b. The writer always has its
  // bank. The reader takes its next address when that bank is free, and the
  // one after as well when the writer is idle, which wins back the cycles
  // that conflicts cost.
  assign room       = 3'(BUFFER_DEPTH) - buffer_count - {1'b0, flight_count};
  assign second_row = read_pointer[9:1] + {8'd0, read_pointer[0]};

  assign read_first  = (ready_words != 11'd0) && (room != 3'd0)
                    && !(write_enable && write_address[0] == read_pointer[0]);
  assign read_second = read_first && (ready_words >= 11'd2) && (room >= 3'd2) && !write_enable;
  assign reads       = {read_second, read_first ^ read_second};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam logic BANK = 1'(bank);

    assign bank_write[bank] = write_enable && write_address[0] == BANK;
    assign bank_read[bank]  = (read_first && read_pointer[0] == BANK)
                           || (read_second && read_pointer[0] != BANK);

    always_comb begin
      if (bank_write[bank]) begin
        bank_address[bank] = write_address[9:1];
      end else if (read_pointer[0] == BANK) begin
        bank_address[bank] = read_pointer[9:1];
      end else begin
        bank_address[bank] = second_row;
      end
    end
  end

  sram_512x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_write[0] || bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_write[1] || bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  always_comb begin
    index_next = read_index + 5'(reads);
    if (index_next > LAST_INDEX) begin
      index_next = index_next - 5'(EVENT_WORDS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= 2'd0;
    end else begin
      flight_count <= reads;
    end
  end

  // Bank and last marks are used only in the cycle after a read
  clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (!rst_n || reads != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      read_index   <= 5'd0;
      flight_bank  <= 1'b0;
      flight_last  <= 2'b00;
    end else begin
      read_pointer <= read_pointer + 10'(reads);
      read_index   <= index_next;
      flight_bank  <= read_pointer[0];
      flight_last  <= {read_index == LAST_INDEX - 5'd1, read_index == LAST_INDEX};
    end
  end

  // ---------------------------------------------------------------------------
  // Read buffer
  // ---------------------------------------------------------------------------

  // Words read in one cycle arrive in the next, first the word from the bank
  // of the first read.
  assign pop = head_pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_tail  <= buffer_tail + flight_count;
      buffer_head  <= buffer_head + {1'b0, pop};
      buffer_count <= buffer_count + {1'b0, flight_count} - {2'b00, pop};
    end
  end

  // Each entry takes the first word at the tail and the second one after it
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer_entry
    localparam logic [1:0] ENTRY = 2'(entry);

    logic first_word;

    assign first_word          = buffer_tail == ENTRY;
    assign buffer_write[entry] = (flight_count != 2'd0 && first_word)
                              || (flight_count == 2'd2 && buffer_tail + 2'd1 == ENTRY);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || buffer_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        buffer[entry] <= 65'd0;
      end else if (first_word) begin
        buffer[entry] <= {flight_last[0], bank_data[flight_bank]};
      end else begin
        buffer[entry] <= {flight_last[1], bank_data[!flight_bank]};
      end
    end
  end

  assign head_valid = (buffer_count != 3'd0);
  assign head_data  = buffer[buffer_head][63:0];
  assign head_last  = buffer[buffer_head][64];

endmodule
