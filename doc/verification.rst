Verification
============

The top-level testbench ``tb/guava_ulc_tb.sv`` drives the four lanes, ``st_time``, the resets and ``m_axis_tready``, checks every output packet, and reads the counters back through configuration messages. It is written from the interface chapter and the design specification, and never looks inside the design. The bit-exact reference model ``model/ulc_model.py`` builds the lane traffic and the expected output of each test case and writes them into ``tests/cases/``.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` of plain hexadecimal files that ``$readmemh`` reads, one value per line. Lines that start with ``//`` are comments.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Contents
   * - ``laneN.hex``
     - 72 bits
     - {``laneN_rxc``, ``laneN_rxd``} for each cycle of ``rx_clkN`` from the lane's start, idle after the last line
   * - ``expected.hex``
     - 145 bits
     - {``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tdata``} of every data packet beat, in output order
   * - ``answers.hex``
     - 145 bits
     - the beats of every configuration answer, in output order
   * - ``params.hex``
     - 32 bits
     - case parameters, in the order of the table below

.. list-table::
   :header-rows: 1

   * - Index
     - Parameter
   * - 0
     - ``st_time`` value held during the case
   * - 1 to 4
     - start time of lanes 0 to 3 in ns after the core reset is released
   * - 5 to 8
     - frequency offset of lanes 0 to 3 in ppm, signed, within -100 to +100
   * - 9
     - number of data packets in ``expected.hex``
   * - 10
     - number of configuration answers in ``answers.hex``

The idle word is ``rxc`` = 0xFF and ``rxd`` = 0x0707070707070707. A test that needs timing the model cannot predict, such as a reset or a stall at a chosen cycle, sets it in the testbench from its plusargs and checks the outcome against the rules of the interface chapter rather than against ``expected.hex``.
