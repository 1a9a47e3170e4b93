// APB bus interface and the APB half of the register handshake.
module upt_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_reset_coming,   // the APB reset, seen one edge before apb_reset rises

  // BUS
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE WITH THE CORE
  input  logic        core_reset,       // core domain
  input  logic        core_ack,         // core domain
  input  logic [31:0] core_read_data,   // held by the core while core_ack is steady
  input  logic        core_error,
  output logic        request,
  output logic        reset_echo,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write
);

  // CORE STATE SEEN ON THE APB CLOCK
  // A core reset is seen no later than the acknowledge change that it causes, because the
  // register file clears ack only in the 17th cycle of the reset, later than the three core
  // periods that bound each of the two crossings (specification, Ordered crossings).
  logic core_reset_seen;
  logic ack_seen;

  upt_sync_bit #(.WIDTH(2)) u_core_sync (
    .clk (apb_clk),
    .d   ({core_reset, core_ack}),
    .q   ({core_reset_seen, ack_seen})
  );

  // TRANSFER CONTROL
  // An access that its master abandons, by dropping apb_psel or apb_penable before the
  // answer, leaves waiting without an answer. Its request may still be with the core, so a
  // new access is taken only once the acknowledge has caught up with the request.
  logic waiting;
  logic access_phase;
  logic bus_access;

  assign bus_access   = apb_psel && apb_penable;
  assign access_phase = bus_access && !apb_pready;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      request     <= 1'b0;
      reset_echo  <= 1'b0;
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      reset_echo  <= core_reset_seen;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (core_reset_seen) begin
        request <= 1'b0;
      end

      if (waiting) begin
        if (!bus_access) begin
          waiting <= 1'b0;
        end else if (core_reset_seen) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (ack_seen == request) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata  <= core_read_data;
        end
      end else if (access_phase) begin
        if (core_reset_seen) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (ack_seen == request && !apb_reset_coming) begin
          request <= !request;
          waiting <= 1'b1;
        end
      end
    end
  end

  // REQUEST FIELDS
  // Held from the request toggle until the next one, and read by the core only after it
  // has seen the toggle.
  always_ff @(posedge apb_clk) begin
    if (access_phase && !waiting && !core_reset_seen && ack_seen == request && !apb_reset_coming) begin
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
      request_write   <= apb_pwrite;
    end
  end

endmodule
