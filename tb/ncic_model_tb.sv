// NCIC model self-test

`timescale 1ns/1ps

module ncic_model_tb;
  import ncic_model::*;
  import ncic_tb_pkg::*;

  int passed;
  int failed;

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
      $display("ok      %s", what);
    end else begin
      failed++;
      $display("FAILED  %s", what);
    end
  endtask

  expected_window results[$];

  // Feed a whole number of windows from a generator, with a marker every slot
  task automatic feed(ncic_reference model, stream_generator generator, int windows);
    expected_window result;
    results.delete();
    for (longint q = 0; q < longint'(windows) * WINDOW_SAMPLES; q++)
      model.push_sample(generator.sample(q), q % SLOT_SAMPLES == 0);
    forever begin
      result = model.peek_expected();
      if (result == null)
        break;
      results.push_back(result);
      model.pop_expected();
    end
  endtask

  // Energy of the samples of one window, before or after cancellation
  function automatic real energy(window_data window, bit cancelled);
    real sum;
    sum = 0.0;
    for (int q = 0; q < WINDOW_SAMPLES; q++) begin
      cint_t value;
      value = cancelled ? window.sample[q] : window.original[q];
      sum += real'(value.re) * real'(value.re) + real'(value.im) * real'(value.im);
    end
    return sum;
  endfunction

  // Check the code table against the shift-register form
  task automatic check_scrambling();
    int codes[6] = '{0, 1, 16, 4095, 5000, 8191};
    cint_t first;
    foreach (codes[i])
      expect_true(check_code(codes[i]) == 0, $sformatf("code %0d matches the shift-register generator over a frame", codes[i]));
    first = code_chip(0, 0);
    expect_true(first.re == -1 && first.im == -1 || first.re != 0, "code 0 chip 0 is a unit chip");
  endtask

  // Full mask, scale 1.0 and an ideal channel leave only rounding
  task automatic check_identity();
    ncic_reference model;
    stream_generator generator;
    cell_signal neighbor;
    configuration cfg;
    real energy_in;
    real energy_out;

    model = new();
    generator = new(11);
    neighbor = new(37, 1234, 5);
    neighbor.cpich = 60.0;
    neighbor.data = 40.0;
    neighbor.data_codes = '{1, 2, 3, 5, 8, 13};
    generator.cells.push_back(neighbor);

    cfg = new();
    cfg.neighbors = 1;
    cfg.code[0] = 37;
    cfg.position[0] = 1234;
    cfg.scale[0] = 128;
    model.schedule_config(0, cfg);
    model.schedule_taps(0, make_taps(neighbor, neighbor, null));
    feed(model, generator, 4);

    energy_in = energy(model.windows[2], 0);
    energy_out = energy(model.windows[2], 1);
    $display("        identity residual %.2e of the neighbor's energy", energy_out / energy_in);
    expect_true(energy_out / energy_in < 1.0e-4, "full mask at scale 1.0 cancels an ideal-channel neighbor");
    expect_true(model.assertion_errors == 0, "no model assertion in the identity case");
  endtask

  // R3: CPICH and P-CCPCH only, mask bit 0, scales 1.0 and 0.5
  task automatic check_cpich(int scale, int mask, int bound_ppm);
    ncic_reference model;
    stream_generator generator;
    cell_signal serving;
    cell_signal neighbor;
    configuration cfg;
    expected_window result;
    int worst;

    model = new();
    generator = new(21);
    serving = new(160, 0, 9);
    serving.data = 6.0;
    serving.data_codes = '{1, 4, 6, 7, 9, 11, 14};
    neighbor = new(2001, 20000, 13);
    neighbor.cpich = 120.0;
    neighbor.pccpch = 120.0;
    generator.cells.push_back(serving);
    generator.cells.push_back(neighbor);
    generator.noise = 4.0;

    cfg = new();
    cfg.neighbors = 1;
    cfg.code[0] = 2001;
    cfg.position[0] = 20000;
    cfg.mask[0] = mask;
    cfg.scale[0] = scale;
    model.schedule_config(0, cfg);
    model.schedule_taps(0, make_taps(serving, neighbor, null));
    model.measure_cells = 2'b01;
    feed(model, generator, 7);

    worst = 0;
    foreach (results[i]) begin
      result = results[i];
      if (result.cpich_residual_ppm[0] > worst)
        worst = result.cpich_residual_ppm[0];
    end
    $display("        scale %0d mask %04h: worst CPICH residual %0d ppm over %0d windows", scale, mask, worst, results.size());
    expect_true(worst >= 0 && worst < bound_ppm, $sformatf("CPICH residual at scale %0d, mask %04h below %0d ppm", scale, mask, bound_ppm));
  endtask

  // R2: leads keep every read behind the earlier cells' writes
  task automatic check_leads(int offset_first, int offset_second, int lead_first, int lead_second, bit expect_error);
    ncic_reference model;
    stream_generator generator;
    configuration cfg;

    model = new();
    generator = new(31);
    generator.noise = 300.0;
    cfg = new();
    cfg.neighbors = 2;
    cfg.code[0] = 100;
    cfg.code[1] = 200;
    cfg.position[0] = 16 * 77 + offset_first;
    cfg.position[1] = 16 * 901 + offset_second;
    cfg.lead_override = '{lead_first, lead_second};
    model.schedule_config(0, cfg);
    model.schedule_taps(0, random_taps(3, 3000));
    feed(model, generator, 5);
    if (expect_error)
      expect_true(model.assertion_errors > 0, $sformatf("leads %0d and %0d are caught by the ordering assertion", lead_first, lead_second));
    else
      expect_true(model.assertion_errors == 0 && model.windows_done == 4,
                  $sformatf("positions ending %0d and %0d keep the ordering (leads %0d, %0d)",
                            offset_first, offset_second, cfg.lead(0), cfg.lead(1)));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    check_scrambling();
    check_identity();
    check_cpich(128, 'h0001, 50000);
    check_cpich(64, 'h0001, 50000);
    check_leads(0, 15, -1, -1, 0);
    check_leads(15, 0, -1, -1, 0);
    check_leads(0, 0, -1, -1, 0);
    check_leads(12, 13, 20, 19, 1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
