===========================
Knysna-RP design review
===========================

Before any design work, the plan was read against the requirements by an
independent review that looked for cases in which it fails. Each finding is
such a case worked through the plan. The first table holds the findings of that review and the
second those of a later reading of the revised plan. Bench runs are named by
their ``+test`` value, and flow checks by the record in ``runs/`` that holds
them.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The banks are never zeroed. A first record that carries only one of
       three slots drains the other two from power-up contents, and a core
       reset in mid-fill leaves stale features for two records.
     - serious
     - After every core reset all 256 rows of the eight banks are zeroed in
       parallel, with ``rec_ready`` low and STATUS.SWEEPING set until the
       sweep ends.
     - bench runs core_reset and both_resets
   * - DR2
     - A dropped record leaves its written words in its group, so a later
       record in that group shows the dropped record's values in slots it
       does not carry.
     - serious
     - A dropped record's written rows are zeroed before its group fills
       again, and only its summary word is sent.
     - bench run errors
   * - DR3
     - Draining the whole image every record ties the float rate to the
       schema. Unused slots up to word 1,023 bring it to 15.0 bytes a cycle.
     - serious
     - The drain stops at the highest word the record wrote, the summary
       gives the count, and the packer pads to ``OUT_WORDS``.
     - bench run workload
   * - DR4
     - A linear map cannot give distinct low bytes to 100 or more ordinary
       names, so the table index collides.
     - serious
     - The index is the low hash byte XOR a displacement per bucket, kept in
       spare descriptor bits. The schema compiler uses hash and displace.
     - bench run schema, model tests
   * - DR5
     - A feature's count word and its last value word can need the same bank
       in one cycle (13 to 16 and 3,840 floats).
     - minor
     - The count word waits in a register for its bank's next free cycle.
     - bench run offsets
   * - DR6
     - A core reset during a transfer returns 0 without an error, loses a
       staged low table half, or repeats a commit.
     - serious
     - The front catches the core reset and ends the transfer with
       ``reg_err``. The staged half has a valid bit that the reset clears,
       and the request synchronizers reset to 1.
     - bench runs core_reset and both_resets
   * - DR7
     - 24-bit positions wrap, so a large length goes undetected and a legal
       16 MiB payload is dropped.
     - serious
     - Payloads are limited to 2^24 - 1 bytes, and the 25-bit push add
       detects every overrun.
     - bench run errors
   * - DR8
     - Starting a transfer on the level of ``reg_req`` repeats it when the
       host drops ``reg_req`` late.
     - serious
     - A transfer starts only on a rising ``reg_req``.
     - bench run regs
   * - DR9
     - ``rec_ready`` and ``feat_valid`` stay high into reset, so a beat is
       taken while the logic is in reset.
     - minor
     - Both are gated with the retimed reset, and ``clk`` runs during reset.
     - bench run core_reset
   * - DR10
     - A chain of only the ``reg_clk`` flops breaks the 10% chain balance.
     - minor
     - They join a ``clk`` chain behind a lockup latch.
     - runs/ placement record, scan shift simulation
   * - DR11
     - The float figure over 32 records falls below 15.5, because the last
       drain never overlaps a fill.
     - serious
     - The figure runs from the first to the last accepted beat over 64 or
       more records, and the drain stops at the highest word written.
     - bench run workload
   * - DR12
     - A design that stalls inside lists could still pass the whole-record
       float goal, and int64 had no goal.
     - serious
     - Goals inside float and int64 lists from the summary's value cycles,
       and a check of the record cycles against the ports.
     - bench runs workload and int64
   * - DR13
     - ``LANES`` values a cycle cannot hold for long varints, and the feature
       stream bounds sustained int64 output.
     - serious
     - The interface states the figure for short varints and both bounds.
     - bench run int64
   * - DR14
     - The cell ceiling in the limits is twice the estimate.
     - none taken
     - Kept. Cell counts are estimates until trial synthesis, and synthesis
       settings alone move them by half. The placed count is reported against
       the estimate.
     - runs/ placement record
   * - DR15
     - Growth after synthesis ignored hold buffers on the macro inputs and
       scan-shift hold.
     - minor
     - Budget of 10,000 cells, room for hold buffers in each channel,
       ``LANES`` set for the placed count.
     - runs/ placement record
   * - DR16
     - The stage budget assumed 50 ps clock-to-Q, below ``SDFHx1`` at SS.
     - minor
     - 778 ps of logic a stage and 718 ps in the tokenizer loop.
     - runs/ placement record

Later reading of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R1
     - An asynchronous reset assertion fed to synchronous reset inputs can
       arrive mid-cycle and corrupt the kept schema.
     - serious
     - Two plain retiming flops follow each synchronizer, and their output
       drives every synchronous reset and the port gating.
     - bench runs core_reset and both_resets, crossings check
   * - R2
     - A header or value that crosses the end of its message goes
       undetected.
     - serious
     - PARSE, and the record is dropped. With ECO 1 the clamp discards the
       cut item and resumes at the clamped end, built with ECO 1.
     - bench run errors
   * - R3
     - A core reset during a drain joins the cut record to the next one on
       the feature stream.
     - serious
     - One ABORTED summary word follows every core reset before any image
       word, and beats outside a record are discarded.
     - bench run core_reset
   * - R4
     - A key repeated in one record leaves old values in its slot.
     - serious
     - A repeated matched key drops the record with DUPLICATE. Protobuf's
       last-wins rule is not supported, and the interface says so.
     - bench run errors
   * - R5
     - Disabling the parser under traffic is undefined.
     - minor
     - Disabling finishes the record being parsed, IDLE ignores the ingress
       buffer, and waiting records use the schema in force when they start.
       STATUS.FIFO_EMPTY lets the host stop the stream and switch at an
       exact record.
     - bench run regs
   * - R6
     - ``reg_req`` is high when the register front leaves reset.
     - minor
     - It starts a new transfer. The host drops ``reg_req`` while
       ``reg_rst_n`` is low to abandon an old one.
     - bench run front_reset
