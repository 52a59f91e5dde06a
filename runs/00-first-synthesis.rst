Run 00: first synthesis and the size decision
=============================================

The first synthesis of every unit at full size, with ``SECTION_TAGS`` = 8, gave 137,204 cells (22,769 flops, 314 clock gates, 15.1% SLVT) and 29,342 um2 with the macros. The plan expected about 59,000 synthesized cells and 50,000 placed instances.

.. code-block:: text

   133721 2.89E+04 cells
    23107 6.74E+03   DFFHQNx1_ASAP7_75t_L
      314   82.406   ICGx1_ASAP7_75t_L

The count per unit, from each unit's own synthesis with the flow's script:

.. list-table::
   :header-rows: 1

   * - Unit
     - Mapped cells
     - Plan
   * - ``combine``
     - 38,708
     - 10,000
   * - ``reorder_buffer`` (each, 8 tags)
     - 11,220
     - 3,500
   * - ``control``
     - 14,856
     - 2,500
   * - ``parser`` (each)
     - 5,700
     - 2,500
   * - ``egress``
     - 7,130
     - 2,500
   * - ``merge``
     - 4,283
     - 1,500

The largest excess was the combine, which multiplied each mantissa by a gain already shifted by the lane exponent, so that every partial product and carry-save row was 38 bits wide. It was rebuilt to multiply first (9 by 12 bits) and shift the 22-bit products, which took it to 25,945 cells with the same 7-cycle latency and bit-exact results. The control unit's register map alone holds about 2,800 flops, and ASAP7's flops have only an inverted output, which adds an inverter to many of them.

The sizing rule sets ``SECTION_TAGS`` within 4 to 16 so that the placed count comes nearest 50,000. A reorder buffer is 8,939 cells at 4 tags, 11,220 at 8 and 16,617 at 16, so the count is off at every value and 4 comes nearest. ``SECTION_TAGS`` is therefore 4, the planned size is corrected to the measured one (about 117,000 synthesized cells, 127,000 placed instances), and no function was removed. The capacity that 4 tags carry is stated in the interface chapter. It is well short of the plan's: a lane that lags by more than about 1.3 us at the full rate with 52-PRB sections, or 77 ns with single-PRB sections, makes a lane's queue full and cuts the window.

The placement of this run stopped at the flow's entry check on four unconstrained endpoints, the first stages of the lane resets' synchronizers in the core domain, which take the raw ``rxN_rst_n`` ports. The SDC now gives those ports a zero input delay on ``core_clk`` and bounds them by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
