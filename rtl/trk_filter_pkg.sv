// offset and lane tables printed by python3 model/schedule.py --package; --check-package compares them
package trk_filter_pkg;

  localparam int OPS = 101;

  // operation indices, in the reference model's program order
  localparam int OP_READ7 = 0;
  localparam int OP_READ0 = 1;
  localparam int OP_READ1 = 2;
  localparam int OP_READ2 = 3;
  localparam int OP_READ3 = 4;
  localparam int OP_READ4 = 5;
  localparam int OP_READ5 = 6;
  localparam int OP_READ6 = 7;
  localparam int OP_MAGNITUDE = 8;
  localparam int OP_NORMALIZE = 9;
  localparam int OP_PROFILE0 = 10;
  localparam int OP_PROFILE1 = 11;
  localparam int OP_PROFILE2 = 12;
  localparam int OP_PROFILE3 = 13;
  localparam int OP_PROFILE4 = 14;
  localparam int OP_PROFILE5 = 15;
  localparam int OP_PROFILE6 = 16;
  localparam int OP_NORMALIZE_NOISE = 17;
  localparam int OP_AMPLITUDE = 18;
  localparam int OP_PHASE_PRED = 19;
  localparam int OP_FREQUENCY_PRED = 20;
  localparam int OP_TRIG = 21;
  localparam int OP_B11 = 22;
  localparam int OP_B12 = 23;
  localparam int OP_B02 = 24;
  localparam int OP_B01 = 25;
  localparam int OP_B00 = 26;
  localparam int OP_PRED_P22 = 27;
  localparam int OP_PRED_P12 = 28;
  localparam int OP_PRED_P11 = 29;
  localparam int OP_PRED_P02 = 30;
  localparam int OP_PRED_P01 = 31;
  localparam int OP_PRED_P00 = 32;
  localparam int OP_MC = 33;
  localparam int OP_MS = 34;
  localparam int OP_HI = 35;
  localparam int OP_HQ = 36;
  localparam int OP_NI0 = 37;
  localparam int OP_NQ0 = 38;
  localparam int OP_NI = 39;
  localparam int OP_HHI = 40;
  localparam int OP_HHQ = 41;
  localparam int OP_LOCK_P_C = 42;
  localparam int OP_LOCK_P_S = 43;
  localparam int OP_LOCK_Q_C = 44;
  localparam int OP_LOCK_Q_S = 45;
  localparam int OP_LOCK = 46;
  localparam int OP_S_I = 47;
  localparam int OP_RECIPROCAL_I = 48;
  localparam int OP_T_I = 49;
  localparam int OP_Y_I = 50;
  localparam int OP_G0_I = 51;
  localparam int OP_G1_I = 52;
  localparam int OP_G2_I = 53;
  localparam int OP_K0_I = 54;
  localparam int OP_K1_I = 55;
  localparam int OP_K2_I = 56;
  localparam int OP_PHASE_STEP = 57;
  localparam int OP_FREQUENCY_I = 58;
  localparam int OP_RATE_I = 59;
  localparam int OP_P00_I = 60;
  localparam int OP_P01_I = 61;
  localparam int OP_P02_I = 62;
  localparam int OP_P11_I = 63;
  localparam int OP_P12_I = 64;
  localparam int OP_P22_I = 65;
  localparam int OP_PHASE_I = 66;
  localparam int OP_RESIDUAL_Q = 67;
  localparam int OP_NQ = 68;
  localparam int OP_S_Q = 69;
  localparam int OP_RECIPROCAL_Q = 70;
  localparam int OP_T_Q = 71;
  localparam int OP_Y_Q = 72;
  localparam int OP_G0_Q = 73;
  localparam int OP_G1_Q = 74;
  localparam int OP_G2_Q = 75;
  localparam int OP_K0_Q = 76;
  localparam int OP_K1_Q = 77;
  localparam int OP_K2_Q = 78;
  localparam int OP_PHASE_Q = 79;
  localparam int OP_FREQUENCY_Q = 80;
  localparam int OP_RATE_Q = 81;
  localparam int OP_P00_Q = 82;
  localparam int OP_P01_Q = 83;
  localparam int OP_P02_Q = 84;
  localparam int OP_P11_Q = 85;
  localparam int OP_P12_Q = 86;
  localparam int OP_P22_Q = 87;
  localparam int OP_FREQUENCY_WORD = 88;
  localparam int OP_PHASE_CORRECTION = 89;
  localparam int OP_CMD = 90;
  localparam int OP_OBS0 = 91;
  localparam int OP_OBS1 = 92;
  localparam int OP_WRITE7 = 93;
  localparam int OP_WRITE0 = 94;
  localparam int OP_WRITE1 = 95;
  localparam int OP_WRITE2 = 96;
  localparam int OP_WRITE3 = 97;
  localparam int OP_WRITE4 = 98;
  localparam int OP_WRITE5 = 99;
  localparam int OP_WRITE6 = 100;

  // offset from issue and lane of each operation, from the schedule
  localparam int OFFSET_L2 [OPS] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 3, 4, 5, 6, 7, 8, 9, 10, 12, 3, 4, 5, 5, 15, 16, 10, 9, 7, 17, 18, 19, 12, 13, 11, 6, 6, 9, 9, 14, 20, 14, 12, 13, 7, 8, 8, 10, 13, 15, 18, 19, 22, 12, 14, 13, 25, 25, 26, 29, 34, 34, 28, 28, 29, 32, 30, 30, 33, 32, 33, 31, 34, 35, 39, 31, 33, 32, 42, 43, 43, 52, 47, 48, 48, 49, 49, 50, 50, 51, 53, 55, 56, 55, 56, 15, 56, 52, 53, 54, 55, 57, 58};
  localparam int LANE_L2 [OPS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  localparam int STAGES_L2 = 2;
  localparam int OFFSET_L3 [OPS] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 3, 4, 5, 6, 7, 8, 9, 10, 12, 3, 4, 5, 5, 15, 16, 10, 9, 7, 18, 19, 20, 12, 13, 11, 6, 6, 9, 9, 14, 21, 13, 12, 12, 11, 14, 11, 14, 17, 15, 18, 19, 22, 12, 14, 13, 25, 25, 25, 29, 33, 37, 28, 29, 29, 30, 30, 30, 44, 39, 40, 31, 34, 35, 38, 32, 32, 32, 41, 41, 42, 48, 44, 45, 44, 45, 45, 46, 46, 46, 50, 52, 53, 51, 52, 19, 52, 53, 54, 55, 56, 57, 58};
  localparam int LANE_L3 [OPS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 2, 0, 1, 1, 2, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 2, 2, 2, 1, 2, 0, 1, 2, 1, 0, 0, 0, 0, 2, 0, 2, 0, 0, 2, 1, 1, 2, 0, 0, 1, 0, 2, 1, 2, 0, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  localparam int STAGES_L3 = 3;

  localparam int STAGES = (trk_pkg::LANES == 3) ? STAGES_L3 : STAGES_L2;

  function automatic int offset_of(input int op);
    if (trk_pkg::LANES == 3) begin
      return OFFSET_L3[op];
    end
    return OFFSET_L2[op];
  endfunction

  function automatic int lane_of(input int op);
    if (trk_pkg::LANES == 3) begin
      return LANE_L3[op];
    end
    return LANE_L2[op];
  endfunction

  // stage and slot of the cycle delta after an operation's offset
  function automatic int stage_at(input int op, input int delta);
    return (offset_of(op) + delta) / trk_pkg::INTERVAL;
  endfunction

  function automatic int slot_at(input int op, input int delta);
    return (offset_of(op) + delta) % trk_pkg::INTERVAL;
  endfunction

endpackage
