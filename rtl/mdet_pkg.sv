// MDET shared parameters

package mdet_pkg;

  // stored channel and filter entries, I and Q each
  parameter int ENTRY_BITS = 10;

  // guard bits of the D-LTF running sums
  parameter int GUARD_BITS = 2;

  // input samples and output streams, I and Q each
  parameter int SAMPLE_BITS = 12;
  parameter int STREAM_BITS = 12;
  parameter int GAIN_BITS = 8;

  // tones and buffer
  parameter int MAX_TONES = 256;
  parameter int TONE_BITS = 8;
  parameter int BUFFER_DEPTH = 512;

  // register ring
  parameter int RING_BYTES = 12;
  parameter int SETTING_BYTES = 9;

endpackage
