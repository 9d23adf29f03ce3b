First synthesis and the lag count
=================================

The first synthesis of the partition ran at the planned 64 lags with
``flow/synth.tcl`` (commit dfc91c6 RTL at LAGS = 64), mapped to the approved
cells at the slow corner. Counts leave out buffers and tie cells.

.. code-block:: text

     copies      cells  no buf/tie  unit
          1      33294       31495  olc_chan
          1      29444       27778  olc_backend
          1      26252       24716  olc_lag_array
         64      24576       23040  olc_lag
        128      15360       14464  olc_lag_adder
          1       1979        1923  olc_frontend

A lag costs about 386 cells (46 scan flops, two 22-bit adders of about 104
cells each, the clear and dump gating and its share of the row registers),
and the rest of the partition about 6,800. The planned 17,000 cells would need
about 26 lags, which is below the accepted range. LAGS was therefore set to
the lower bound of 48, the count nearest 17,000, and the planned size in the
specification is corrected to the measured one. Nothing was padded or cut.

======================  =========  ==========
Run                     LAGS       cells
======================  =========  ==========
olc_chan, first         64         31,495
olc_chan, LAGS set      48         25,351
olc_chan, trimmed       48         see place-2
olc_top                 (n/a)      17,566
======================  =========  ==========

The trimmed back end (one sweep register instead of a token word per lag, no
record FIFO) was synthesized in the second placement run, whose record gives
its count. The top's own logic, at about 17,500 cells against the planned
11,000, is led by the receive FIFOs (8 entries of 65 bits per channel), the
commit hold and the model. This is what moved the strip height in the second
placement run.
