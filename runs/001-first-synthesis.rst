.. ---------------------------------------------------------------------------
.. 001-first-synthesis.rst
.. First synthesis and the choice of TAPS_PER_CYCLE
.. ---------------------------------------------------------------------------

===========================
Run 001: First Synthesis
===========================

The whole RTL at commit a746214 was synthesized at the slow corner with the
func constraints, registers kept, at both settings of TAPS_PER_CYCLE. The
cells by unit are given below (``make synth TAPS=8`` and ``TAPS=4``, file
``cells_by_unit.txt`` of the synthesis folder).

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Eight taps
     - Four taps
     - Plan estimate
   * - farrow_resampler
     - 15,410
     - 15,118
     - 14,500
   * - cic_decimator
     - 10,752
     - 10,696
     - 5,000
   * - pss_correlator
     - 9,697
     - 6,811
     - 7,000
   * - freq_corrector
     - 6,396
     - 6,336
     - 5,500
   * - loop_controller
     - 5,465
     - 5,551
     - 4,000
   * - control_regs, apb_bridge
     - 1,990
     - 1,974
     - 2,500
   * - tx_port
     - 1,100
     - 1,091
     - 400
   * - six elastic_fifo, ten wrappers, rest
     - 3,240
     - 3,319
     - 1,700
   * - Total
     - 54,050
     - 50,896
     - 36,000

Four taps comes nearest the planned 33,000 cells, so TAPS_PER_CYCLE is 4 from
commit e560173. The correlator is then loaded exactly at one sample per cycle,
which the overlapped buffer write allows, and the workload run holds one
sample per cycle for more than 2,000 cycles without a stall.

Both settings miss the plan by about half. The decimator holds 3,072 state
bits (four integrators and four comb delays of 32 bits, two rails, six
carriers), which the specification's modulo-2^32 arithmetic needs, and the
resampler carries the second Horner chain and 128 flops of pure delay to the
fixed write latency. The locked size limit (66,000 cells, with synthesis
allowed 1.5 times that) holds. The outline was sized from this area.
