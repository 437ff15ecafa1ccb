// ============================================================================
// desc_reads.sv : outstanding data reads of each queue
// ============================================================================

module desc_reads (
    input  logic        clk,
    input  logic        reset,
    input  logic        fence,

    input  logic        issued_valid,
    input  logic [3:0]  issued_queue,
    input  logic        returned_valid,
    input  logic [3:0]  returned_queue,

    // reads issued up to a mark must return before the queue writes status again
    input  logic        mark_valid,
    input  logic [3:0]  mark_queue,
    output logic [15:0] settled,

    // Completion records of the mark queue: a push keeps the issue count at the end of a
    // work request, a check judges the record at the index a cycle later, and a wait
    // marks the queue with the record's count.
    input  logic        record_push,
    input  logic        record_wait,
    input  logic [3:0]  record_index,
    output logic        record_settled
);

    // Reads return here when their slot retires, which is in issue order, so the reads
    // before a mark are the first ones to return after it. Each queue counts its issued
    // and returned reads modulo 128 in LUT RAM, and a mark keeps the issue count that
    // the return count must reach. At most 64 reads are out, so the counts never alias.
    logic [6:0]  issued_count   [0:15];
    logic [6:0]  returned_count [0:15];
    logic [6:0]  mark_last      [0:15];   // return count just before the mark is reached

    // a count is zero until its queue is written after reset or a fence
    logic [15:0] issued_live, returned_live;
    logic [15:0] waiting;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // Every event and the mark are registered here and handled a cycle late, all
    // together, so the splitter, the ROB and the engine queue reach only these flops
    // and the read ahead of the return count below.
    // An event in a fence cycle is dropped as the fence would drop it, and settled is
    // taken straight from waiting, so the flags still change in the same cycle.
    // The ROB registers the same allocations, and synthesis merges identical flops
    // across units, so the event queues load only with their events and the match
    // with the marked queue is registered here as well.
    logic       issued_valid_q, returned_valid_q, mark_valid_q;
    logic       push_q, wait_q;
    logic [3:0] issued_queue_q, returned_queue_q, mark_queue_q;
    logic       mark_issue, mark_return;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            issued_valid_q   <= 1'b0;
            returned_valid_q <= 1'b0;
            mark_valid_q     <= 1'b0;
            mark_issue       <= 1'b0;
            mark_return      <= 1'b0;
            push_q           <= 1'b0;
            wait_q           <= 1'b0;
        end else begin
            issued_valid_q   <= issued_valid && !fence;
            returned_valid_q <= returned_valid && !fence;
            mark_valid_q     <= (mark_valid || record_wait) && !fence;
            push_q           <= record_push && !fence;
            wait_q           <= record_wait && !fence;
            mark_issue       <= issued_valid && !fence && issued_queue == mark_queue;
            mark_return      <= returned_valid && !fence && returned_queue == mark_queue;
        end
    end

    logic [3:0] index_q;

    always_ff @(posedge clk) begin
        if (issued_valid)   issued_queue_q   <= issued_queue;
        if (returned_valid) returned_queue_q <= returned_queue;
        mark_queue_q <= mark_queue;
        index_q      <= record_index;
    end

    // ------------------------------------------------------------------------
    // Counts before this cycle's events
    // ------------------------------------------------------------------------
    logic [6:0] issued_now, returned_now;
    logic [6:0] mark_issued, mark_returned;

    assign issued_now    = issued_live[issued_queue_q] ? issued_count[issued_queue_q] : 7'd0;
    assign mark_issued   = issued_live[mark_queue_q] ? issued_count[mark_queue_q] : 7'd0;
    assign mark_returned = returned_live[mark_queue_q] ? returned_count[mark_queue_q] : 7'd0;

    // ------------------------------------------------------------------------
    // Mark
    // ------------------------------------------------------------------------
    // The queue of a mark is held for at least the cycle before it, so its counts are
    // read a cycle ahead and registered with the events of that cycle. The mark then
    // compares the registered difference with the events of its own cycle, which keeps
    // the RAM read and the carry off the waiting flags.
    logic [6:0] early_issued, early_difference;
    logic       early_issue, early_return;
    logic       early_zero, early_plus_one, early_plus_two, early_minus_one, early_minus_two;

    // a fence empties every count, as a reset does
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            early_issued     <= 7'd0;
            early_difference <= 7'd0;
            early_issue      <= 1'b0;
            early_return     <= 1'b0;
        end else if (fence) begin
            early_issued     <= 7'd0;
            early_difference <= 7'd0;
            early_issue      <= 1'b0;
            early_return     <= 1'b0;
        end else begin
            early_issued     <= mark_issued;
            early_difference <= mark_issued - mark_returned;
            early_issue      <= mark_issue;
            early_return     <= mark_return;
        end
    end

    assign early_zero      = early_difference == 7'd0;
    assign early_plus_one  = early_difference == 7'd1;
    assign early_plus_two  = early_difference == 7'd2;
    assign early_minus_one = early_difference == 7'h7F;
    assign early_minus_two = early_difference == 7'h7E;

    // reads out after this cycle: the difference plus the issues and less the returns
    // of the marked queue in the cycle before and in this one
    logic       queue_waits, mark_waits;
    logic [6:0] count_last, mark_last_next;

    always_comb begin
        case (2'(early_issue) + 2'(mark_issue) - 2'(early_return) - 2'(mark_return))
            2'd2:    queue_waits = early_issue && mark_issue ? !early_minus_two : !early_plus_two;
            2'd1:    queue_waits = !early_minus_one;
            2'd3:    queue_waits = !early_plus_one;
            default: queue_waits = !early_zero;
        endcase
    end

    always_comb begin
        case ({early_issue, mark_issue})
            2'b00:   count_last = early_issued - 7'd1;
            2'b11:   count_last = early_issued + 7'd1;
            default: count_last = early_issued;
        endcase
    end

    // ------------------------------------------------------------------------
    // Completion record marks
    // ------------------------------------------------------------------------
    // A record keeps the return count just before its last read returns, at {queue,
    // ring index}. Reads return in issue order, so the record has reads out exactly
    // while that count is ahead of the return count, by at most the 64 reads of a port.
    // A record judged 64 or more returns after it settled would read as waiting. Such a
    // wait ends at the return that meets the mark again or when the queue drains, so it
    // only delays the write-back.
    (* ram_style = "distributed" *) logic [6:0] record_marks [0:255];
    logic [6:0] record_mark, record_gap, gap_held;
    logic       wait_passed;

    // the mark is read at the index of this cycle and judged in the next
    always_ff @(posedge clk) begin
        if (push_q) record_marks[{mark_queue_q, index_q}] <= count_last;
        record_mark <= record_marks[{mark_queue, record_index}];
    end

    assign record_gap = record_mark - mark_returned;

    always_ff @(posedge clk)
        record_settled <= record_gap >= 7'd64 || mark_issued == mark_returned;

    // The wait follows the check of the same record, so its gap is taken from the
    // register and only the returns of the two cycles since are subtracted.
    always_ff @(posedge clk) gap_held <= record_gap;

    assign wait_passed = 7'(gap_held - 7'(early_return) - 7'(mark_return)) >= 7'd64;

    assign mark_waits     = queue_waits && !(wait_q && wait_passed);
    assign mark_last_next = wait_q ? record_mark : count_last;

    // ------------------------------------------------------------------------
    // Return count and mark, read a cycle ahead
    // ------------------------------------------------------------------------
    // Both are read at the unregistered return queue, and the compare is registered
    // with the event, which keeps the two RAM reads off the waiting flags. A write in
    // the cycle of the read lands too late for it, so the value being written is taken
    // instead. The compare is registered rather than the mark, because Yosys takes a
    // register on the mark into the RAM as a synchronous read port and, as LUT RAM
    // reads asynchronously, then moves it back to the address.
    logic       return_follows, mark_follows, issue_follows;
    logic [6:0] count_ahead, mark_ahead, issued_ahead;
    logic       reached, drained;

    assign return_follows = returned_valid_q && returned_queue_q == returned_queue;
    assign mark_follows   = mark_valid_q && mark_queue_q == returned_queue;

    assign count_ahead = return_follows                ? returned_now + 7'd1 :
                         returned_live[returned_queue] ? returned_count[returned_queue] : 7'd0;
    assign mark_ahead  = mark_follows ? mark_last_next : mark_last[returned_queue];

    // the return leaves no read of its queue out
    assign issue_follows = issued_valid_q && issued_queue_q == returned_queue;
    assign issued_ahead  = issue_follows                ? issued_now + 7'd1 :
                           issued_live[returned_queue] ? issued_count[returned_queue] : 7'd0;

    always_ff @(posedge clk) begin
        returned_now <= count_ahead;
        reached      <= count_ahead == mark_ahead;
        drained      <= count_ahead + 7'd1 == issued_ahead;
    end

    // ------------------------------------------------------------------------
    // Count RAMs
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (issued_valid_q)   issued_count[issued_queue_q]     <= issued_now + 7'd1;
        if (returned_valid_q) returned_count[returned_queue_q] <= returned_now + 7'd1;
        if (mark_valid_q)     mark_last[mark_queue_q]          <= mark_last_next;
    end

    // ------------------------------------------------------------------------
    // Waiting flags
    // ------------------------------------------------------------------------
    // a queue waits from a mark with reads out until its return count reaches the mark
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            issued_live   <= 16'h0;
            returned_live <= 16'h0;
            waiting       <= 16'h0;
        end else if (fence) begin
            issued_live   <= 16'h0;
            returned_live <= 16'h0;
            waiting       <= 16'h0;
        end else begin
            if (issued_valid_q)   issued_live[issued_queue_q]     <= 1'b1;
            if (returned_valid_q) returned_live[returned_queue_q] <= 1'b1;

            if (returned_valid_q && (reached || drained)) waiting[returned_queue_q] <= 1'b0;
            if (mark_valid_q)                waiting[mark_queue_q]     <= mark_waits;
        end
    end

    assign settled = ~waiting;

endmodule
