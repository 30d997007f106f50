`timescale 1ns/1ps

// One bad value forced inside the cluster for a cycle, chosen by +mutant_fault=NAME, which the mutant
// monitors must report. The design and the testbench are otherwise unchanged.
module hisq_mutant_faults;

  string fault = "";

  // forced at the falling edge, sampled at the next rising edge, released just after it
  task automatic middle();
    @(negedge hisq_cluster_tb.clk);
  endtask

  task automatic past_edge();
    @(posedge hisq_cluster_tb.clk);
    #0.1;
  endtask

  initial begin
    if (!$value$plusargs("mutant_fault=%s", fault))
      fault = "";
    case (fault)
      "square_queue": begin
        wait (hisq_cluster_tb.dut.u_vector_unit.u_square_queue.push === 1'b1);
        past_edge();
        middle();
        force hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count = 2'd2;
        past_edge();
        release hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count;
      end
      "tile_sum": begin
        wait (hisq_cluster_tb.dut.u_tile1.normalizer.sum_valid === 1'b1);
        middle();
        force hisq_cluster_tb.dut.u_tile1.normalizer.lead = 6'd39;
        past_edge();
        release hisq_cluster_tb.dut.u_tile1.normalizer.lead;
      end
      "vector_sum": begin
        wait (hisq_cluster_tb.dut.u_vector_unit.u_normalizer.sum_valid === 1'b1);
        middle();
        force hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead = 6'd38;
        past_edge();
        release hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead;
      end
      "tile_flush": begin
        wait (hisq_cluster_tb.dut.u_tile0.rst === 1'b1);
        wait (hisq_cluster_tb.rst_n === 1'b1);
        middle();
        force hisq_cluster_tb.dut.u_tile0.beat_valid = 1'b1;
        past_edge();
        release hisq_cluster_tb.dut.u_tile0.beat_valid;
      end
      "tile_short_reset": begin
        wait (hisq_cluster_tb.dut.u_tile2.normalizer.search_valid === 1'b1);
        middle();
        force hisq_cluster_tb.dut.u_tile2.rst = 1'b1;
        past_edge();
        // a released port takes its driver's value only at the driver's next update, so it is held low first
        force hisq_cluster_tb.dut.u_tile2.rst = 1'b0;
        past_edge();
        release hisq_cluster_tb.dut.u_tile2.rst;
      end
      "tile_first_beat": begin
        wait (hisq_cluster_tb.dut.u_tile3.beat_valid === 1'b1 && hisq_cluster_tb.dut.u_tile3.rst === 1'b0);
        middle();
        force hisq_cluster_tb.dut.u_tile3.beat_site_first = 1'b0;
        past_edge();
        release hisq_cluster_tb.dut.u_tile3.beat_site_first;
      end
      "idle_request": begin
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b1);
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b0);
        middle();
        force hisq_cluster_tb.dut.u_sequencer.gather_request_valid = 3'b001;
        past_edge();
        release hisq_cluster_tb.dut.u_sequencer.gather_request_valid;
      end
      "idle_pending": begin
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b1);
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b0);
        middle();
        force hisq_cluster_tb.dut.u_feeder.u_gather.queue_count = 4'd1;
        past_edge();
        release hisq_cluster_tb.dut.u_feeder.u_gather.queue_count;
      end
      "idle_beat": begin
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b1);
        wait (hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b0);
        middle();
        force hisq_cluster_tb.dut.u_sequencer.beats_done = 1'b0;
        past_edge();
        force hisq_cluster_tb.dut.u_sequencer.beats_done = 1'b1;
        past_edge();
        release hisq_cluster_tb.dut.u_sequencer.beats_done;
      end
      default: ;
    endcase

    // every check above reports within a hundred cycles of its fault
    if (fault != "") begin
      repeat (100) @(posedge hisq_cluster_tb.clk);
      $finish;
    end
  end

endmodule
