// Engine smoke testbench records
package rob_engine_smoke_pkg;

  typedef struct {
    int          bank;
    longint      time_ps;
    logic [39:0] desc;
    logic [255:0] data;
  } write_record_t;

  typedef struct {
    int          bank;
    longint      time_ps;
  } event_record_t;

  // filled by the bank stand-in, read by the testbench
  write_record_t write_log[$];
  event_record_t pull_log[$];
  event_record_t return_log[$];

endpackage
