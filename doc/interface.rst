PLC receiver interface
======================

The receiver takes 12-bit samples from an off-chip ADC at 1.2 MS/s, correlates them
against an up-chirp and a down-chirp of 32 x NUM_LANES taps, finds the preamble timing
and returns one 8-bit soft value per data symbol over SPI. A chirp is L = 32 x NUM_LANES
samples long and the band has 2 x NUM_LANES subbands. The receiver is made as two parts
from one design, ``plcrx`` with six lanes and ``plcrx8`` with eight (section Parts). This
page gives everything that you can see at the pins and through the registers. The plan
gives the structure behind it.

All numbers are decimal unless written 0x. Signed values are two's complement.
``sat_w(v)`` clamps v to the range of a w-bit signed value, ``usat_w(v)`` to that of a
w-bit unsigned value, ``>>`` is a logical shift of an unsigned value and ``>>>`` an
arithmetic shift of a signed one.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Function
   * - ``adc_clk``
     - in
     - west
     - (clock)
     - ADC data clock, 1.2 MHz, asynchronous to ``clk``
   * - ``adc_data[11:0]``
     - in
     - west
     - adc_clk
     - Sample, two's complement, taken on the rising edge of ``adc_clk``
   * - ``afe_gain[3:0]``
     - out
     - north
     - adc_clk
     - PGA gain, changed only on a rising edge of ``adc_clk``
   * - ``afe_en``
     - out
     - north
     - clk
     - AFE enable, the ``AFE_EN`` bit of ``CTRL``
   * - ``zc_in``
     - in
     - north
     - async
     - Mains zero-cross, rising edge counts
   * - ``spi_sck``
     - in
     - east
     - (clock)
     - SPI clock, at most 20 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - east
     - spi_sck
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - east
     - spi_sck
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - east
     - spi_sck
     - SPI data out, high impedance while ``spi_cs_n`` is high or ``rst_n`` is low
   * - ``sts_irq``
     - out
     - east
     - clk
     - Interrupt, high while any enabled status condition is set; BIST done in bist mode
   * - ``sts_lock``
     - out
     - east
     - clk
     - High while the receiver is locked to a preamble; BIST fail in bist mode
   * - ``clk``
     - in
     - south
     - (clock)
     - Core clock, 115.2 MHz; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - async
     - Chip reset, low active
   * - ``test_mode``
     - in
     - south
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - south
     - clk
     - Scan shift enable (test mode only)
   * - ``bist_en``
     - in
     - south
     - async
     - Memory BIST request, high runs the BIST
   * - ``scan_in[1:0]``
     - in
     - south
     - clk
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - south
     - clk
     - Scan chain outputs; outside shift they follow the last register of each chain

Outputs use 16 mA pads. ``spi_miso`` uses the three-state 16 mA pad so that other SPI
targets can share the line.

The board load is 9 pF on every output pin, the pad's own load not included. Every
timing figure of this page and every mode's constraints assume it. The kit characterizes
its three-state pad up to 10 pF at the pad pin, the pad's own 0.22 to 0.37 pF included, so
9 pF is the most that the ``spi_miso`` line may carry. Inputs are timed with the edge of
a board driver that is as strong as the kit's 4x core buffer.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - func
     - ``test_mode`` = 0, ``bist_en`` = 0
     - Normal reception. ``scan_en`` must be 0.
   * - bist
     - ``test_mode`` = 0, ``bist_en`` = 1
     - Memory BIST at the core clock. The receive pipeline and SPI macro access stop.
   * - shift / capture
     - ``test_mode`` = 1
     - Every register runs on ``clk``. ``scan_en`` = 1 shifts, 0 captures.

``clk`` may run before ``rst_n`` rises. ``adc_clk`` must run whenever the receiver is
enabled, within 5% of 1.2 MHz. ``spi_sck`` runs only during frames.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n`` low
     - 100 ns, with ``clk`` running or not
     - Every register but those of the macro ports named in the next column. Asserted at
       once, released through a two-stage synchronizer in the ``clk`` and ``adc_clk``
       domains. The SPI domain is released by the next falling edge of ``spi_cs_n``.
     - Macro contents, and the address, data and mask registers of the NUM_LANES + 3
       macro ports (``addr_q``, ``din_q`` and, in each lane, ``wr_sample_q``), whose
       values are undefined after power-up until the first access
   * - Core soft reset, ``SRESET.CORE``
     - self-timed, 4 ``clk`` cycles
     - DC tracker, blanker, lane sequencer and result registers, detector, preamble
       search, combiner, soft-value queue, ``STATUS`` conditions of the receiver
       (``LOCKED``, ``SYNCED``)
     - Registers, SPI, ADC domain, the crossing's synchronizer and previous-flag
       registers, ``LOST``, ``SAMPLE_CYCLES``, ``PEAK``, ``ZC``, ``ZC_COUNT``, the
       sticky ``STATUS`` bits, macro contents
   * - ADC soft reset, ``SRESET.ADC``
     - self-timed, 256 ``clk`` cycles (2.2 us)
     - Capture in the ADC domain: no sample is taken while it lasts
     - ``afe_gain``, the held sample word and the sample flag (reset by ``rst_n`` only)

A fall of ``rst_n`` can meet a functional macro write in flight. No word other than the
one being written changes, and that word holds its old value or its new value or is
undefined. Taps and masks that the host loaded therefore survive a reset. The enables of
each macro port (``men_q``, ``wen_q``, ``ren_q``) are cleared by ``rst_n``, so no access
starts while it is low. The registers that choose the word and the bits of a write are
not, because an address that cleared close to the enables could move the write to
another word.

After ``rst_n`` rises the host keeps ``spi_cs_n`` high for at least one SCK period
(50 ns) before it starts a frame. A frame that starts while ``rst_n`` is low is ignored
and ``spi_miso`` stays at high impedance.

A core soft reset takes effect in the cycle after the write that requests it is
accepted. Samples that arrive while it lasts are dropped without counting as lost. When
it ends with ``CTRL.RX_EN`` set, the sequencer zeroes the sample words again before the
first pass, and the preamble search starts afresh, exactly as after setting ``RX_EN``.
A sample that arrives while the sample words are being zeroed (32 ``clk`` cycles) is
dropped without counting as lost.

Setting ``RX_EN`` leaves the DC tracker and the blanker as they are, so that the DC
estimate and envelope survive a pause. A core soft reset starts them from zero. Clearing
``RX_EN`` returns the receiver to search at once: ``LOCKED`` and ``SYNCED`` clear, preamble
and combiner updates still in flight are dropped, and the queue and the sticky bits keep
their values. A sample that has already crossed may still update the DC tracker and the
blanker without entering the window. Writing ``CTRL`` with ``RX_EN`` already set does not
restart the receiver.

An ADC soft reset is passed to the ``adc_clk`` domain through a synchronizer and stops
new captures there, at the latest on the third ``adc_clk`` edge after the write is
accepted. The held word and the flag keep their values, so the core never
takes a word that the reset changed. The first sample that the core takes afterwards is
the first capture after the request has been released in the ``adc_clk`` domain, which
is at most two ``adc_clk`` periods after the 256 cycles end. ``afe_gain`` keeps its
value through an ADC soft reset. Writing both bits of ``SRESET`` at once performs both
resets.

SPI frame
---------

The SPI target is mode 0 (CPOL = 0, CPHA = 0), most significant bit first. The host
drives ``spi_mosi`` and ``spi_cs_n`` after a falling edge of SCK, and the chip samples
``spi_mosi`` on the rising edge. A frame begins with the falling edge of ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - SCK rising edges
     - Write frame (48 edges)
     - Read frame (64 edges)
   * - 1 to 16
     - Command: bit 15 = 1, bits 14:0 = word address
     - Command: bit 15 = 0, bits 14:0 = word address
   * - 17 to 32
     - Write data bits 31:16
     - Dummy cycles, ``spi_mosi`` ignored
   * - 33 to 48
     - Write data bits 15:0
     - Read data bit 31 on ``spi_miso`` from rising edge 32, one bit per edge
   * - 49 to 64
     -
     - Read data bits, bit 0 taken by the host on rising edge 64

In a read the chip launches bit 31 - i on rising edge 32 + i and the host takes it on
the next rising edge, so bit 31 is taken on edge 33 and bit 0 on edge 64. ``spi_miso``
is driven from the falling edge of ``spi_cs_n`` to its rising edge and is 0 outside the
data phase. It is at high impedance again within 30 ns of the rising edge, so that another
target can drive the line one SCK period later. The address is taken at edge 16 and the write data at edge 48, into holding
registers that ``spi_cs_n`` does not clear, so the host may raise ``spi_cs_n`` right
after the last bit. Extra edges after a complete frame are ignored. A frame cut short
has no effect, except that a read already requested completes inside the chip and is
discarded.

The request is served in the ``clk`` domain within 700 ns of edge 16 (a read) or edge
48 (a write), whatever the lane schedule, so that read data is ready before edge 32. The
host may start the next frame one SCK period after raising ``spi_cs_n``. Accesses are
served in the order of their frames.

Address map
-----------

Addresses are 15-bit word addresses. Every access moves 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x0012
     - Registers
   * - 0x1000 + 64 l + w
     - Lane l macro (l = 0 to NUM_LANES - 1), word w = 0 to 63, bits 31:0
   * - 0x2000 + n
     - Subband mask of node n, n = 0 to 255
   * - 0x3000 + o
     - Preamble energy at timing offset o, o = 0 to 511
   * - 0x4000 + s
     - Combiner sum of symbol s, s = 0 to 511

Reads of any other address return 0 and writes to it are ignored. A host write to a
lane macro writes bits 31:0 of the 64-bit word through the macro's bit mask and leaves
bits 63:32 alone; only the BIST uses those. While the BIST runs, macro reads return 0
and macro writes are dropped; registers stay accessible.

Lane words
~~~~~~~~~~

Lane l holds taps k = 32 l + j, j = 0 to 31, of both chirps. Word j holds tap index j and
word 32 + i holds sample slot i. After pass n, slot (n - j) mod 32 of lane l holds
x[n - 32 l - j].

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 to 31
     - 5:0, 13:8, 21:16, 29:24
     - Up-chirp I, up-chirp Q, down-chirp I, down-chirp Q taps, 6-bit signed
   * - 32 to 63
     - 11:0, 12
     - Sample, 12-bit signed; blank flag

Tap bits outside the fields are stored and read back but not used. The sample slots are
written by the receiver and are zero after ``RX_EN`` is set; host writes to them are
served like any other word and are seen by the next pass.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x504C0601 (``plcrx``), 0x504C0801 (``plcrx8``)
     - 31:16 0x504C, 15:8 NUM_LANES, 7:0 revision 1
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``RX_EN``, 1 ``BLANK_EN``, 2 ``AFE_EN``
   * - 0x02
     - ``SRESET``
     - W, reads 0
     - 0
     - 0 ``CORE``, 1 ``ADC``
   * - 0x03
     - ``GAIN``
     - RW
     - 0
     - 3:0 PGA gain
   * - 0x04
     - ``DC``
     - RW
     - 6
     - 3:0 ``DC_SHIFT`` (K)
   * - 0x05
     - ``BLANK``
     - RW
     - 0x0064_0A48
     - 3:0 ``FACTOR``, 7:4 ``ENV_SHIFT`` (E), 15:8 ``HOLDOFF``, 27:16 ``FLOOR``
   * - 0x06
     - ``NODE``
     - RW
     - 0
     - 7:0 node number, the mask address
   * - 0x07
     - ``SCALE``
     - RW
     - 0x0003_0A10
     - 5:0 ``ENERGY_SHIFT``, 12:8 ``SOFT_SHIFT``, 19:16 ``PRE_AGE``
   * - 0x08
     - ``FRAME``
     - RW
     - 0x0020_0714
     - 3:0 ``PRE_MIN``, 7:4 ``SYNC_CHIRPS``, 16:8 ``SYMBOLS`` - 1, 23:20 ``REPEATS``,
       26:24 ``BLANK_WEIGHT``
   * - 0x09
     - ``LOCK_TH``
     - RW
     - 0xFFFFFFFF
     - Lock threshold, 32-bit unsigned
   * - 0x0A
     - ``STATUS``
     - R, W1C
     - 0
     - 0 ``LOCKED``, 1 ``SYNCED``, 2 ``PKT_DONE``, 3 ``SOFT_AVAIL``, 4 ``SOFT_OVF``,
       5 ``OVERRUN``, 6 ``BIST_DONE``, 7 ``BIST_FAIL``, 12:8 queue level
   * - 0x0B
     - ``IRQ_EN``
     - RW
     - 0
     - Enables for ``STATUS`` bits 0, 2, 3, 4, 5
   * - 0x0C
     - ``SOFT``
     - R, pops
     - 0
     - 7:0 soft value (signed), 8 valid, 24:16 symbol number
   * - 0x0D
     - ``SAMPLE_CYCLES``
     - R, W clears
     - 0
     - 7:0 longest busy time of any stage for one sample, core cycles
   * - 0x0E
     - ``LOST``
     - R, W clears
     - 0
     - 15:0 samples lost to overrun, saturating
   * - 0x0F
     - ``BIST``
     - R
     - 0
     - (NUM_LANES + 2):0 fail per macro, 16 ``DONE``, 17 ``FAIL``, 18 ``RUNNING``
   * - 0x10
     - ``PEAK``
     - R
     - 0
     - 8:0 timing offset of the last lock, 31:16 bits 31:16 of its energy
   * - 0x11
     - ``ZC``
     - R
     - 0
     - 15:0 samples from the last rising edge of ``zc_in`` to the last lock, saturating
   * - 0x12
     - ``ZC_COUNT``
     - R
     - 0
     - 15:0 samples since the last rising edge of ``zc_in``, saturating

Register bits outside the fields read 0. ``STATUS`` and ``sts_lock`` follow a decision of
the receiver within two sample periods. ``STATUS`` bits 2, 4 and 5 are sticky and
cleared by writing 1; bits 0, 1, 3, 6, 7 and
the level follow the state and ignore writes. ``sts_irq`` is high while
``STATUS & IRQ_EN`` has a bit set. In the ``BIST`` register, bit l is lane l's macro,
bit NUM_LANES the mask macro, NUM_LANES + 1 the preamble macro and NUM_LANES + 2 the
combiner macro.

A read of ``SOFT`` with the queue empty returns 0. ``SAMPLE_CYCLES`` and ``LOST`` are
cleared by a write of any value. If an overrun happens in the same cycle as the clearing
write, the count after the write is 1.

Receive processing
------------------

One sample period is one pass of the whole pipeline, and every register below changes
once per pass. n counts passes from the first pass after ``RX_EN`` is set or a core
soft reset ends, starting at 0. A pass starts when its sample has crossed into the ``clk``
domain, and what it decides in the detector, the preamble search and the combiner
(``STATUS``, ``PEAK``, ``ZC``, ``sts_lock``, the soft-value queue and the preamble and
combiner words) takes effect between one and two sample periods after the rising
``adc_clk`` edge that brought the sample. A register read takes the register's value
within 100 ns of rising edge 16 of its frame.

A write takes effect at the next step of a pass that reads the register: ``DC``,
``BLANK`` and ``CTRL.BLANK_EN`` as the sample passes the front end, ``NODE`` and
``ENERGY_SHIFT`` at the mask read, and ``SOFT_SHIFT``, ``PRE_AGE``, ``LOCK_TH`` and
``FRAME`` at the pass's decision. The blanker judges each sample with one value of
``BLANK``.

Crossing
~~~~~~~~

On each rising ``adc_clk`` edge outside an ADC soft reset, ``adc_if`` takes
``adc_data`` into its held word and toggles the sample flag. The core sees the toggle
through a two-stage synchronizer, takes the held word and starts a pass. A sample that
crosses while the lane pass of the previous sample is still running is dropped, ``LOST``
counts it and ``STATUS.OVERRUN`` is set. While ``RX_EN`` is 0, during a
core soft reset and while the BIST runs, samples are dropped without counting.

DC removal
~~~~~~~~~~

With x the 12-bit sample, K = ``DC_SHIFT`` and a 28-bit signed state ``acc`` reset to 0:

| dc = acc >>> K
| y = sat_12(x - dc)
| acc = acc + (x - dc)

Blanker
~~~~~~~

With a = \|y\| (12-bit unsigned), E = ``ENV_SHIFT``, a 28-bit unsigned state ``env``
reset to 0 and a hold-off counter h reset to 0:

| level = env >> E
| threshold = ((level x ``FACTOR``) >> 2) + ``FLOOR``
| hit = ``BLANK_EN`` and a > threshold
| if hit: blank = 1, h = ``HOLDOFF``
| else if h > 0: blank = 1, h = h - 1
| else: blank = 0
| if not blank: env = env + a - (env >> E)

Clearing ``BLANK_EN`` stops new hits but lets a running hold-off end. The blanker's output
is s = 0 with the blank flag set when blank = 1, else s = y with the flag clear. ``env`` never overflows, because it tends to a x 2^E.

The envelope does not follow blanked samples, so a signal that stays above the threshold
keeps the blanker closed. Start with ``BLANK_EN`` clear, which lets the envelope follow
every sample, and set it once the envelope has settled (about 2^E samples), or set
``FLOOR`` above the largest normal sample.

Correlation
~~~~~~~~~~~

The lanes form one window of the last L blanker outputs. At pass n the window holds
x[n - k] for k = 0 to L - 1, with x[n] the newest. Samples from before the first pass
are zero. For each chirp c (up, down), part p (I, Q), lane l and segment g (0, 1):

| S[c][p][l][g] = sum over j = 16 g to 16 g + 15 of tap[c][p][32 l + j] x x[n - 32 l - j]

The products are 18-bit and the sums 22-bit, which cannot overflow. The taps are those
in the lane words when the pass reads them. A host write to a lane word is served after
the pass's own accesses, so a write during pass n is seen from pass n + 1 on.

Energy and mask
~~~~~~~~~~~~~~~

The mask word M is the mask macro word at address ``NODE``, read once in each pass. A
host write to that word is seen in the pass after it, or in the pass during which it is
served; the order is free. For up-chirp segment (l, g) the subband is b = 2 l + g, and
for the down-chirp segment it is 2 NUM_LANES - 1 - (2 l + g). Subband 0 is the top of
the band. Bits 2 NUM_LANES to 31 of M are stored but not used.

| e[c][l][g] = S[c][I][l][g]^2 + S[c][Q][l][g]^2
| E_c = sum over (l, g) with M bit b set of e[c][l][g]
| U = usat_32(E_up >> ``ENERGY_SHIFT``), D = usat_32(E_down >> ``ENERGY_SHIFT``)

Preamble search
~~~~~~~~~~~~~~~

The timing offset is o = n mod L. Every pass reads preamble word P[o] and writes it back:

| old = 0 in the first L passes after the search starts, else P[o]
| P[o] = usat_32(old - (old >> ``PRE_AGE``) + U)

The search starts at n = 0 and again whenever the receiver returns to search. After the
end of a packet or the sync timeout, the first pass of the new search is the pass after
the one that decided. The
receiver has three states.

Search. A period counter starts at 0 when the search starts and counts the passes with
o = L - 1. The largest value written since the last pass with o = 0 (or since the search
started) and the first offset O at which it was written are kept. In a pass with
o = L - 1, after the counter has advanced, the receiver locks if the counter has
reached ``PRE_MIN`` and the largest value is above ``LOCK_TH``: ``STATUS.LOCKED`` is set,
``PEAK`` takes O and the value, and ``ZC`` takes the value of ``ZC_COUNT`` after the lock
pass has been counted. ``PEAK`` changes in no other pass, so until the locking pass takes
effect it holds the previous lock's offset and value (0 after ``rst_n``). The largest value is
cleared after every pass with o = L - 1.

Locked. In each pass with o = O, a chirp is counted as a down-chirp when D > U. After
``SYNC_CHIRPS`` consecutive down-chirps (at least 1; 0 counts as 1) the receiver is
synced, ``STATUS.SYNCED`` is set and data starts in the next period at symbol 0, round
0. An up-chirp in between restarts the count. If the receiver is not synced by the 16th pass
with o = O after the lock, it returns to search in the pass after that one. The preamble
words are updated in every state.

Data. In each pass with o = O, one chirp is combined. Its metric is

| m = sat_32(U - D)
| if any of the L samples in the window is blanked: m = m >>> ``BLANK_WEIGHT``
| old = 0 in round 0, else C[s]
| C[s] = sat_32(old + m)

where s is the symbol and C the combiner macro. In the last round (``REPEATS`` 0 counts
as 1) the soft value sat_8(C[s] >>> ``SOFT_SHIFT``) is queued with its symbol number. The
symbol then advances, and after symbol ``SYMBOLS`` - 1 the round does. A symbol at or past
``SYMBOLS`` - 1 ends its round, and a round at or past ``REPEATS`` - 1 is the last. After
the last round the packet ends: ``STATUS.PKT_DONE`` is set, ``LOCKED`` and ``SYNCED``
clear and the receiver returns to search.

Soft values
~~~~~~~~~~~

The queue holds 16 values. A value that finds it full is dropped and ``STATUS.SOFT_OVF``
is set. Each read of ``SOFT`` returns the oldest value with bit 8 set and removes it.

Zero-cross counter
~~~~~~~~~~~~~~~~~~

``ZC_COUNT`` counts each pass that starts while ``RX_EN`` is set, as it starts, saturating
at 0xFFFF, and restarts at 0 in the pass after a rising edge of ``zc_in`` is seen through
its synchronizer. A ``zc_in`` that is high when ``rst_n`` rises counts as a rising edge.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Outcome
   * - Lane macro
     - Pass (66 accesses), host, BIST
     - The pass has priority. Host accesses wait for the host slot after the pass's
       accesses and complete within the 700 ns bound. BIST excludes both.
   * - Mask, preamble and combiner macros
     - Receiver, host, BIST
     - The receiver has priority. A host access takes the next cycle in which the
       receiver does not use the macro. A host write to a preamble or combiner word in
       the pass that updates the same word may be overwritten by that update; the order
       is free.
   * - ``SOFT`` queue
     - Combiner push, host pop
     - A push and a pop in the same cycle both take effect.
   * - ``SAMPLE_CYCLES``, ``LOST``
     - Receiver, host clear
     - As described under Registers.
   * - ``STATUS`` sticky bits
     - Receiver set, host W1C
     - Setting wins over a clear in the same cycle.
   * - ``GAIN``
     - Host writes, ADC domain load
     - The gain goes over by a request and acknowledge handshake whose registers are
       reset by ``rst_n`` only. A write during a transfer is held and sent after the
       acknowledge, so ``afe_gain`` always ends at the last value written, and all four
       bits change on one ``adc_clk`` edge. ``afe_gain`` shows a write at most seven
       ``adc_clk`` periods after it is served.

BIST
----

Raising ``bist_en`` (with ``test_mode`` = 0) starts the memory BIST. A run also starts
when ``rst_n`` rises with ``bist_en`` high. The controller stops the receiver and the
host's macro accesses. A pass in flight when ``bist_en`` rises may still take effect. The
receiver then keeps its state, ``STATUS.LOCKED`` and ``SYNCED`` included, until the core
soft reset at the fall of ``bist_en``. The controller waits one cycle with every macro
disabled, raises the macros' BIST enable, waits one more cycle and then runs a March C-
test on all NUM_LANES + 3 macros at once: up (w0); up (r0, w1); up (r1, w0); down (r0,
w1); down (r1, w0); up (r0), with all-zero and all-one words. ``BIST.RUNNING`` is set
meanwhile. When the largest macro is done, ``DONE`` is set and ``FAIL`` is the OR of the
fail bits. In bist mode ``sts_irq`` shows ``DONE`` and ``sts_lock`` shows ``FAIL``.
The controller waits for the passes and the host macro access in flight to end, at most
two sample periods, so ``DONE`` is set at most 5,400 cycles (47 us) after ``bist_en``
rises. Lowering ``bist_en`` returns the macros to their users in the reverse order and
performs a core soft reset. The results stay in ``BIST`` until the next run or ``rst_n``. The BIST leaves every macro word
zero, so the host loads taps and masks again afterwards.

Throughput figures
------------------

``SAMPLE_CYCLES`` holds the longest time, in core cycles, that any stage of the pipeline
(lane pass, detector, preamble search, combiner) was busy for one sample since it was
last cleared. A stage that is busy when ``SAMPLE_CYCLES`` is cleared is counted from its
start. The stages overlap, and each stays within 80 cycles, which leaves 16 of the
96 cycles of a sample period for the ADC clock's tolerance and the crossing. ``LOST``
counts lost samples and must stay at 0.

Parts
-----

The two parts have the same pins and pad order, SPI frame, registers and processing. The
figures that depend on the lane count are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plcrx``
     - ``plcrx8``
   * - NUM_LANES, ``ID`` bits 15:8
     - 6
     - 8
   * - ``ID`` reset value
     - 0x504C0601
     - 0x504C0801
   * - Chirp length L, 32 taps a lane
     - 192
     - 256
   * - Lane macros in the address map
     - 0x1000 to 0x117F, lanes 0 to 5
     - 0x1000 to 0x11FF, lanes 0 to 7
   * - Preamble words that the receiver updates (timing offsets)
     - 0 to 191
     - 0 to 255
   * - Subbands, two a lane, and the mask bits that they use
     - 12, bits 11:0
     - 16, bits 15:0
   * - Macros
     - 9
     - 11
   * - ``BIST`` fail bits, one a macro
     - 8:0 (lanes 0 to 5, mask 6, preamble 7, combiner 8)
     - 10:0 (lanes 0 to 7, mask 8, preamble 9, combiner 10)
   * - Detector reads per sample
     - 48
     - 64

At eight lanes the detector is busy for about 69 cycles of each sample, an estimate from
its reads, so every stage still stays within 80 cycles (section Throughput figures). The
die and the pad coordinates differ between the parts, and each part's pinout in the
integration notes gives them.
