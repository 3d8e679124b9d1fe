// ---------------------------------------------------------------
// sensor_site.v  Black-box stub of the sensor and monitor site
// ---------------------------------------------------------------
module sensor_site ();
endmodule
