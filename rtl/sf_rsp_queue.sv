// ============================================================================
// sf_rsp_queue.sv
// Response queue of one port, slots held in order
// ============================================================================

module sf_rsp_queue #(
  parameter int DEPTH   = 8,
  parameter int SOURCES = 3,
  parameter int PTR_W   = $clog2(DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Slots taken at S0, up to one for each bank
  input  logic [1:0]                              alloc,
  output logic [PTR_W-1:0]                        tail,
  output logic                                    space_one,
  output logic                                    space_two,

  // Results written into their slots
  input  logic [SOURCES-1:0]                      write_valid,
  input  logic [SOURCES-1:0][PTR_W-1:0]           write_slot,
  input  logic [SOURCES-1:0][sf_pkg::SRSP_W-1:0]  write_data,

  // Port
  input  logic                                    credit_return,
  output logic                                    rsp_valid,
  output logic [sf_pkg::SRSP_W-1:0]               rsp_data
);

  localparam int WIDTH  = sf_pkg::SRSP_W;
  localparam int CRED_W = $clog2(sf_pkg::RSP_CREDITS + 1);

  logic [PTR_W-1:0]  head;
  logic [PTR_W:0]    count;
  logic [DEPTH-1:0]  done;
  logic [DEPTH-1:0]  written;
  logic [CRED_W-1:0] credits;
  logic [WIDTH-1:0]  entry_word [DEPTH];
  logic              send;

  assign space_one = (count < (PTR_W + 1)'(DEPTH));
  assign space_two = (count < (PTR_W + 1)'(DEPTH - 1));
  assign send      = done[head] && (credits != '0);

  // ---------------------------------------------------------------- slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [SOURCES-1:0] select;
    logic [WIDTH-1:0]   merged;
    logic [WIDTH-1:0]   stored;

    always_comb begin
      merged = '0;
      for (int s = 0; s < SOURCES; s++) begin
        select[s] = write_valid[s] && (write_slot[s] == PTR_W'(i));
        if (select[s]) begin
          merged = merged | write_data[s];
        end
      end
    end

    assign written[i] = |select;

    sf_clock_gate u_cg (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= merged;
    end

    assign entry_word[i] = stored;
  end

  // ---------------------------------------------------------------- pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      done    <= '0;
      credits <= CRED_W'(sf_pkg::RSP_CREDITS);
    end else begin
      tail    <= tail + PTR_W'(alloc);
      count   <= count + (PTR_W + 1)'(alloc) - (PTR_W + 1)'(send);
      credits <= credits + CRED_W'(credit_return) - CRED_W'(send);
      if (send) begin
        head <= head + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (written[i]) begin
          done[i] <= 1'b1;
        end else if (send && (head == PTR_W'(i))) begin
          done[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- output register
  logic port_clk;

  sf_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rsp_data <= entry_word[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

endmodule
