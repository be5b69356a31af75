// ----------------------------------------------------------------------------
// ckr_pkg.sv  Router constants and port tables
// ----------------------------------------------------------------------------

package ckr_pkg;

  // ==========================================================================
  // Ports
  // ==========================================================================

  localparam int NUM_PORTS  = 7;
  localparam int NUM_LINKS  = 6;

  localparam int PORT_XP    = 0;
  localparam int PORT_XN    = 1;
  localparam int PORT_YP    = 2;
  localparam int PORT_YN    = 3;
  localparam int PORT_ZP    = 4;
  localparam int PORT_ZN    = 5;
  localparam int PORT_LOCAL = 6;

  // Route code of a head that is dropped at the input
  localparam logic [2:0] PORT_DISCARD = 3'd7;

  // ==========================================================================
  // Flits and virtual channels
  // ==========================================================================

  localparam int FLIT_WIDTH     = 128;
  localparam int LINK_VCS       = 4;
  localparam int LOCAL_VCS      = 2;
  localparam int BUFFER_DEPTH   = 32;
  localparam int NUM_INPUT_VCS  = NUM_LINKS * LINK_VCS + LOCAL_VCS;
  localparam int NUM_OUTPUT_VCS = NUM_LINKS * LINK_VCS + LOCAL_VCS;

  // Packets that FLUSHED can take in one cycle, from the VC queues, the lost
  // head drops and the output unit together
  localparam int FLUSH_BITS = 6;

  // Head flit fields
  localparam int DEST_X_LSB = 0;
  localparam int DEST_Y_LSB = 4;
  localparam int DEST_Z_LSB = 8;
  localparam int Y_MASK_LSB = 16;
  localparam int X_MASK_LSB = 32;

  // ==========================================================================
  // Link states
  // ==========================================================================

  localparam logic [2:0] LINK_ACTIVE   = 3'd0;
  localparam logic [2:0] LINK_DRAINING = 3'd1;
  localparam logic [2:0] LINK_ASLEEP   = 3'd2;
  localparam logic [2:0] LINK_WAKING   = 3'd3;
  localparam logic [2:0] LINK_DOWN     = 3'd4;

  // ==========================================================================
  // Virtual channel numbering
  // ==========================================================================

  // Input VC g is VC g%4 of network port g/4; 24 and 25 are the local classes
  function automatic int vc_port(input int vc);
    return (vc < NUM_LINKS * LINK_VCS) ? vc / LINK_VCS : PORT_LOCAL;
  endfunction

  function automatic int vc_class(input int vc);
    return (vc < NUM_LINKS * LINK_VCS) ? (vc % LINK_VCS) / 2 : vc - NUM_LINKS * LINK_VCS;
  endfunction

  function automatic int first_vc(input int port);
    return port * LINK_VCS;
  endfunction

  function automatic int vc_count(input int port);
    return (port < NUM_LINKS) ? LINK_VCS : LOCAL_VCS;
  endfunction

  // Output VC of a port for a class and dateline bit, numbered like input VCs
  function automatic int output_vc(input int port, input int class_bit, input int dateline);
    return (port < NUM_LINKS) ? port * LINK_VCS + 2 * class_bit + dateline
                              : NUM_LINKS * LINK_VCS + class_bit;
  endfunction

  // ==========================================================================
  // Crosspoints allowed by Z, Y, X dimension order
  // ==========================================================================

  function automatic bit crosspoint(input int source, input int sink);
    if (sink == PORT_LOCAL || source == PORT_LOCAL) begin
      return 1'b1;
    end
    return (sink != source) && (sink / 2 <= source / 2);
  endfunction

  function automatic int source_count(input int sink);
    int count = 0;
    for (int source = 0; source < NUM_PORTS; source++) begin
      if (crosspoint(source, sink)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Position of a source in the request vector of a sink
  function automatic int source_slot(input int source, input int sink);
    int slot = 0;
    for (int lower = 0; lower < source; lower++) begin
      if (crosspoint(lower, sink)) begin
        slot++;
      end
    end
    return slot;
  endfunction

  // ==========================================================================
  // VC allocator requesters
  // ==========================================================================

  function automatic bit va_allowed(input int vc, input int output_channel);
    return crosspoint(vc_port(vc), vc_port(output_channel)) &&
           (vc_class(vc) == vc_class(output_channel));
  endfunction

  function automatic int va_count(input int output_channel);
    int count = 0;
    for (int vc = 0; vc < NUM_INPUT_VCS; vc++) begin
      if (va_allowed(vc, output_channel)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int va_slot(input int vc, input int output_channel);
    int slot = 0;
    for (int lower = 0; lower < vc; lower++) begin
      if (va_allowed(lower, output_channel)) begin
        slot++;
      end
    end
    return slot;
  endfunction

endpackage
