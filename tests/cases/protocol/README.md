# Register protocol cases

Each file is one counterexample that the register protocol models found against an earlier rule set, written as timed events at the board's Ethernet port together with the responses that the rules of Register access and readout over Ethernet (sections Sessions and sequence numbers, and Resets) must give. A testbench replays a case against the RTL. The files are written by hand and have no generator.

Every case starts from the state after configuration, with expected number 0 and no session bound. Times are eth clock cycles (8 ns). Time 0 is the first cycle after the response to the last primed request has left the board.

## Line format

One directive per line, with fields separated by spaces. A `#` starts a comment that runs to the end of the line, and blank lines are ignored.

| Directive | Meaning |
| --- | --- |
| `sweep NAME FIRST LAST` | Run the case once for every integer value of NAME from FIRST to LAST. A time may then be written as `BASE+NAME`. |
| `prime TAG N` | Before time 0, send a resynchronize with this tag at sequence 0 and register requests 1 to N-1 with the same tag, waiting for each response, so that the session is TAG and the expected number is N. Every primed request must be answered with status done. |
| `at TIME send LABEL OP tag=TAG seq=N` | Send a new request (OP is `register` or `resync`) and name it LABEL. |
| `at TIME send LABEL` | Send the frame named LABEL again, byte for byte, as a network duplicate or a late copy would arrive. |
| `at TIME tx-busy N` | The transmitter starts a frame that occupies it for N byte times, preamble and gap included. 1,538 is a full-size frame. The testbench gets it with an ICMP echo reply or a readout datagram of that length. |
| `at TIME reset on` | The eth-domain reset is asserted in cycle TIME. |
| `at TIME reset off` | TIME is the first cycle out of the eth-domain reset. |
| `expect LABEL STATUS expected=N` | The next response from the board answers LABEL (same opcode, tag and sequence number) with request status STATUS (`done`, `sequence` or `session`) and expected number N. |
| `runs LABEL N` or `runs LABEL LOW..HIGH` | The write that LABEL carries reaches the register bus exactly N times, or between LOW and HIGH times. |

TIME is the cycle in which the first preamble byte of the frame reaches the RGMII receive pins. Frames are sent from the testbench host to UDP port 50001. A register request carries one write to the scratch register with a value unique to its label, which is how `runs` is counted. The `expect` lines list every response after time 0 in the order in which they leave the board, so any other response fails the case. A time at which the receive wire is still busy with the previous frame is an error in the case, and the testbench must report it rather than move the frame.

## Cases

| File | Found by | Checks |
| --- | --- | --- |
| `restart_lockout.txt` | messages, out-of-sequence requests dropped | A host restarting at 1 while the board expects 58 learns 58 from the error and gets going again |
| `eth_reset_lockout.txt` | messages, out-of-sequence requests dropped | After an eth-domain reset with the host at 1,235, the first request gets a session error carrying 1,236. A frame during the reset is not received, and one in the first cycle after it is. |
| `reset_during_request.txt` | messages, out-of-sequence requests dropped, with a reset | A request abandoned by a reset does not run again from its duplicate |
| `late_resync_duplicate.txt` | messages, resynchronize sets E | A late resynchronize changes nothing, and the late request gets its stored response |
| `earlier_incarnation_answer.txt` | messages, resynchronize answers E without tags | Every response carries its request's tag, so a restarted host can tell an earlier incarnation's answer |
| `rebind_after_reset.txt` | messages, resynchronize rebinds without a number | After a reset abandons a request, a late resynchronize cannot rebind its tag |
| `earlier_incarnation_after_resync.txt` | messages, resynchronize rebinds without a number, no reset | No request of an earlier session runs after a new host has resynchronized |
| `reset_keeps_expected.txt` | messages, reset clears E | The expected number survives an eth-domain reset |
| `duplicate_during_execution.txt` | pipeline, no decode hold | A duplicate that arrives while its request waits behind a full-size frame does not run |
| `duplicate_at_completion.txt` | pipeline, hold ends in the completion cycle | A duplicate decoded at or near the completion cycle does not run |
