Anjouan-PDS interface
=====================

The block ``pds_top`` has a pixel stream in, a result stream out, an APB3
register file on its own clock and scan ports. The arithmetic that turns
windows of pixels into results is given in the design plan. This note gives
everything that can be seen at the ports and registers.

Ports
-----

========================= ===== ===== ======== ==============================================
port                      dir   bits  clock    use
========================= ===== ===== ======== ==============================================
pix_clk                   in    1              pixel clock, 133 MHz (7.518 ns)
pix_rst_n                 in    1              pixel domain reset, active low
pix_in_valid              in    1     pix_clk  a pixel this cycle
pix_in_data               in    16    pix_clk  [11:0] pixel, [12] start of frame, [13] end of
                                               line, [14] end of frame, [15] ignored
pix_out_valid             out   1     pix_clk  a result this cycle
pix_out_data              out   64    pix_clk  [11:0] I0, [23:12] I45, [35:24] I90,
                                               [47:36] I135, [55:48] DoLP, [63:56] AoLP
pix_out_sof               out   1     pix_clk  first result of a frame
pix_out_eol               out   1     pix_clk  last result of a line
pix_out_eof               out   1     pix_clk  last result of a frame
apb_pclk                  in    1              APB clock, 50 MHz, asynchronous to pix_clk
apb_presetn               in    1              APB domain reset, active low
apb_psel                  in    1     apb_clk  APB3 select
apb_penable               in    1     apb_clk  APB3 enable
apb_pwrite                in    1     apb_clk  APB3 write
apb_paddr                 in    12    apb_clk  byte address, bits [1:0] ignored
apb_pwdata                in    32    apb_clk  write data
apb_prdata                out   32    apb_clk  read data
apb_pready                out   1     apb_clk  transfer done
apb_pslverr               out   1     apb_clk  transfer refused
scan_en                   in    1              shift enable, 0 in functional mode
scan_mode                 in    1              test mode, 0 in functional mode
scan_in                   in    8              chain inputs
scan_out                  out   8              chain outputs
========================= ===== ===== ======== ==============================================

Every output comes straight from a flip-flop. The SDC clock of apb_pclk is
named ``apb_clk``.

Pixel stream
------------

A frame is H lines of W pixels. W is the configured line width, a multiple of 4
from 16 to 2448, and H is at least 4. Each line is a burst of exactly W valid
cycles with no gap. Horizontal blanking between lines may be zero cycles or any
length that keeps the line period, from the start of one line to the start of
the next, at most 65,535 cycles. The first pixel of a frame carries start of frame (sof), the last
pixel of every line carries end of line (eol), and the last pixel of the frame
carries end of frame (eof) as well as eol.

The column count, not the flags, frames a line: the W-th pixel after a start of
line ends it. A frame ends with the line whose last pixel has eof set. The next
start of frame must come at least 2P + 32 cycles after the cycle of that eof
pixel, where P is the frame's last line period (defined under Results), or 32
cycles after it for a frame of fewer than 4 lines. This holds for frames with
framing errors too.

Results
-------

Every accepted pixel (r, c) gives one result, in the same order. The result of
pixel (r, c) is on the output ports 28 cycles after the cycle in which pixel
(r+2, c) is at the input port, so the result stream repeats the input's cadence
two lines later. For the last two lines of a frame the block makes rows H and
H+1 itself, starting P and 2P cycles after the start of line H-1, where P is
the number of cycles between the starts of lines H-2 and H-1. Each result line
then follows in W consecutive cycles.

At W = 2448 with no horizontal blanking, a result leaves 4924 cycles after its
pixel entered. Throughput is one result per cycle.

The result values are defined in the design plan (window, interpolation,
reconciliation, CORDIC and DoLP). The framing outputs are set only with
pix_out_valid: pix_out_sof on the result of (0, 0), pix_out_eol on (r, W-1) and
pix_out_eof on (H-1, W-1). While pix_out_valid is low, pix_out_sof, pix_out_eol
and pix_out_eof are low and pix_out_data holds the last result. Before the first
result after a reset the value of pix_out_data is not defined.

Framing errors
--------------

Framing errors set sticky bits in STATUS and never stop the block.

============ ================================================================
bit          cause and outcome
============ ================================================================
ERR_EOL      eol set on a pixel that does not end a line, or clear on one
             that does. The pixel is used by its column count.
ERR_SOF      a valid pixel without sof while no frame is active (dropped), or
             sof on a pixel inside a frame (used as an ordinary pixel).
ERR_OVERRUN  a valid pixel while the frame's own last lines are being made or
             drained. The pixel is dropped, so a start of frame here is lost
             and the pixels after it count under ERR_SOF.
ERR_GAP      valid low inside a line. The results of that frame are then not
             defined, but the block returns to idle after the frame.
ERR_FRAME    a frame that ends with fewer than 4 lines. Its results are not
             defined, and the next frame is processed normally.
============ ================================================================

A frame ends only with eof, so a source that stops inside a frame leaves the
block active until the next pix_rst_n.

Frames with ERR_GAP or ERR_FRAME still end, return the block to idle and
count in FRAME_COUNT, but the number, values and timing of their results are
not defined.

A line longer than W thus runs into the next line by column count and a
shorter one takes pixels of the next, and both set ERR_EOL. An eof that comes
on a pixel which does not end a line is ignored and sets ERR_EOL.

Register map
------------

Registers are 32 bits, word aligned. Unused bits read 0 and are ignored when
written. Staging registers hold what software writes for the next update.
Reading one returns its staged value, or 0 if it has not been written since
the last APB reset.

=============================== ======= ====== ====================================================
offset                          name    access fields
=============================== ======= ====== ====================================================
0x000                           CTRL    W      [0] UPDATE: write 1 to request an update
0x004                           STATUS  R      see below
0x008                           PARAMS  R      [1:0] HIDDEN
0x010                           WIDTH   RW S   [11:0] line width W
0x014                           ENABLE  RW S   [0] RECON_EN, [1] NOISE_EN
0x018                           NOISE_A RW S   [11:0] shot noise coefficient a
0x01C                           NOISE_B RW S   [15:0] read noise term b
0x020                           NOISE_C RW S   [7:0] residual coefficient c
0x100 + 0x40*p + 4*m            WEIGHT  RW S   weights 4m to 4m+3 of phase p, 6 bits each at
                                               [5:0], [11:6], [17:12], [23:18]; m < 3*HIDDEN
0x200 + 0x10*p + 4*h            BIAS    RW S   [11:0] bias of hidden channel h of phase p
=============================== ======= ====== ====================================================

S marks a staging register. Phase p is 2 x (row odd) + (column odd). Weights
and biases are two's complement. CTRL reads 0.

STATUS:

======== ============= ===================================================================
bits     name          meaning
======== ============= ===================================================================
[0]      PENDING       an update was requested and its handshake has not finished
[1]      CFG_LOST      the active copy holds its reset values and no update has loaded
[2]      ERR_EOL       framing errors, sticky, see above
[3]      ERR_SOF
[4]      ERR_OVERRUN
[5]      ERR_GAP
[6]      ERR_FRAME
[7]      STAGED        every staging register has been written since the last APB reset
[31:16]  FRAME_COUNT   accepted frames that are no longer active, modulo 2^16
======== ============= ===================================================================

Bits [6:1] and [31:16] come from the pixel domain through a status transfer
that repeats continuously. They show the pixel domain's state of at most
20 apb_clk cycles plus 16 pix_clk cycles before the read. An error counts
within 3 pix_clk cycles after the cycle of its pixel and a frame within 3
pix_clk cycles after the cycle of its last result, and the bound is counted
back from the rising edge of apb_pclk that ends the read's setup phase. While
pix_rst_n is low they may show the state from before the reset or the reset
state. After an APB reset they read 0 until the first status transfer, which
ends within that bound after apb_presetn rises.

The active copy's reset values are W = 2448, RECON_EN = 1, NOISE_EN = 1, a, b
and c zero, and every weight and bias zero.

APB transfers
-------------

The slave follows APB3 without wait states. apb_pready is high in the access
phase of every transfer and low at all other times. apb_prdata carries read
data in the access phase of a read and is 0 otherwise. apb_pslverr is high only
in the access phase of a refused transfer. A write takes effect at the end of
its access phase. A refused write changes nothing.

A transfer is refused (PSLVERR) when:

- it writes an offset that is not listed, or STATUS or PARAMS, or reads an
  offset that is not listed (read data 0);
- it writes WIDTH with bits [11:0] that are not a multiple of 4 from 16 to
  2448 (bits [31:12] are ignored);
- it writes a staging register while PENDING is 1;
- it writes CTRL with UPDATE = 1 while PENDING is 1 or STAGED is 0.

Configuration update
--------------------

Software writes every staging register once after an APB reset, and then only
those that change, and writes CTRL.UPDATE = 1. PENDING is then 1. The request
crosses to the pixel domain and the whole active copy loads at once, in one
pix_clk cycle in which no frame is active. A frame is active from the cycle
that accepts its start of frame up to and including the cycle in which its last
result is on the output ports. The cycle that accepts a start of frame still
counts as inactive, so an update that arrives with it applies to the whole of
that frame, and one that arrives a cycle later waits for the end of that frame.
A load never lands in a frame, in its last two lines or in its drain. Because
the request passes a synchronizer, an UPDATE whose access phase ends at least 5
pix_clk cycles before the rising edge that samples a start of frame applies to
that frame, and one whose access phase ends after that edge applies to the next
frame. In between, either can happen. The load clears CFG_LOST and the five
error bits. PENDING returns to 0 once the handshake has finished, at most 8
cycles of each clock after the load.

A pending update is also a reason for the root clock gate to open, so an update
loads while the camera is idle.

Where requests meet
-------------------

- APB write during a pending update: a staging write or an UPDATE is refused
  with PSLVERR and changes nothing. Reads are served.
- Update at a start of frame: see above. The update and the frame are never
  mixed.
- Line buffer read and write on one word: the oldest line's word is read one
  word ahead of the window, seven cycles before the newest line's word is
  written over it. The read returns the old line.
- Start of frame during the last two lines or the drain: the pixel is dropped
  and ERR_OVERRUN is set.
- Line shorter or longer than W: see Framing errors.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of each clock that they reach: pix_rst_n through one
of pix_clk, apb_presetn through one of apb_clk and one of pix_clk, the latter
for the pixel side of the status transfer. Each must be held low for at least
two periods of its own clock (15.1 ns for pix_rst_n, 40 ns for apb_presetn).
Every flip-flop that a reset clears is cleared as soon as it is asserted, and
no clock, pipeline or handshake needs cycles inside the reset, so this is the
only length that matters. The clocks may stop during a reset of both domains.
During apb_presetn alone pix_clk must run, because the acknowledge of a cut
handshake returns through the pixel domain (within about three pix_clk
cycles).

pix_rst_n alone:

- The pixel domain returns to idle: a frame in progress is abandoned, no
  result is emitted and pix_out_valid is low, the active copy takes its reset
  values, the error bits and FRAME_COUNT clear and CFG_LOST is set.
- A pending update that has not loaded yet is kept by the APB domain. It loads
  once the pixel domain is out of reset and then completes normally. An update
  that loaded before the reset is either loaded again after it or lost with the
  active copy, and CFG_LOST shows which. A load happens no sooner than the
  third rising edge of pix_clk after the access phase of the UPDATE ends. An
  update pending when pix_rst_n rises, whether requested before or during the
  reset, applies to a start of frame at the port in the fifth cycle after
  pix_rst_n rises or later, and never to one in the third or fourth cycle.
- The APB domain is not reset. STATUS shows the pixel domain's new state after
  the next status transfer.
- The first pixel accepted is the one at the port in the third cycle after
  pix_rst_n rises (the cycle that ends with the third rising edge). Pixels in
  the two cycles before are dropped without an error.

apb_presetn alone:

- The request, the pending flag, the status copy, the staged flags and the APB
  outputs are cleared. The staging data keep their values, but read 0 until
  written again, and an UPDATE is refused until every staging register has been
  written.
- An update cut by apb_presetn either loads the complete staging data or does
  not load. Both are correct, because the staging data cannot change while a
  request is visible to the pixel domain.
- PENDING reads 1 after the reset while an acknowledge of the cut handshake is
  still returning, at most 8 cycles of each clock after apb_presetn rises, so
  that a new update cannot meet the old one.
- The pixel domain is not reset and keeps processing pixels.
- apb_pready stays low while apb_presetn is low and for the two cycles of its
  synchronizer. It can first be high in the cycle that begins with the third
  rising edge of apb_pclk after apb_presetn rises. A transfer started earlier
  waits and completes then.

Both resets together return the whole block to its reset state. No port
accepts a transfer while the logic behind it is in reset.

Scan
----

In shift mode (scan_mode = 1, scan_en = 1) both clocks run at 25 MHz, each
reset synchronizer's output follows its reset pin, and every clock gate is
open. The reset bypass depends on scan_mode alone: with scan_mode at 1 and
scan_en at 0 the block works as in functional mode, except that each reset acts
and releases at once, so the pixel at the port in the first cycle after
pix_rst_n rises is accepted and apb_pready can be high in the cycle that begins
with the first rising edge of apb_pclk after apb_presetn rises. Chain n shifts
from scan_in[n] to scan_out[n]. Chains 0 to 6 are on pix_clk and chain 7 on
apb_clk. With scan_mode and scan_en at 0, scan_in is ignored and scan_out
carries no information.
