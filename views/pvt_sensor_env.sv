// PVT sensor model settings
package pvt_sensor_env;

  // Codes of the next conversions
  logic [11:0] temp_code = 12'd1800;
  logic [11:0] volt_code = 12'd2100;

endpackage
