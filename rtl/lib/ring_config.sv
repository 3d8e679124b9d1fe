// ---------------------------------------------------------------
// ring_config.sv  Size of the ring, shared by every level
// ---------------------------------------------------------------
package ring_config;

  // Guaranteed connections per stop, 2 to 5. A hardened tile takes no
  // parameter override from the level above it, so the top and its tiles
  // both take this value, which a build sets with RING_CONNECTIONS.
`ifdef RING_CONNECTIONS
  localparam int CONNECTIONS = `RING_CONNECTIONS;
`else
  localparam int CONNECTIONS = 5;
`endif

endpackage
