# Register protocol model runs

The register protocol was model-checked with Rumur 2025.02.02 (Debian package `rumur`), with the verifiers compiled by gcc 12.4 at `-O2 -mcx16` and run on two threads. Every run below comes from `make model`, which runs the two models with the specified rules and then each broken rule set, each of which must fail with its own error. The whole target took 4 min 20 s.

## Specified rules

| Run | Size | States | Rules fired | Time | Result |
| --- | --- | --- | --- | --- | --- |
| messages | sequence 0 to 4, 3 tags, 2 requests per incarnation, 2 messages each way, 1 restart, 1 reset | 3,319,850 | 26,194,546 | 100 s | no error |
| messages_three_to_board | sequence 0 to 2, 3 tags, 1 request per incarnation, 3 messages to the board, 2 back, 1 restart, 1 reset | 1,709,116 | 17,281,986 | 83 s | no error |
| pipeline | sequence 0 to 2, 2 tags, receive buffer 2, 1 reset | 190,385 | 9,930,612 | 26 s | no error |

```
messages: pass, 3319850 states, 26194546 rules fired in 100s., 100 s
messages_three_to_board: pass, 1709116 states, 17281986 rules fired in 83s., 83 s
pipeline: pass, 190385 states, 9930612 rules fired in 26s., 26 s
```

"No error" covers the invariants and assertions, the stuck-state check, and the liveness property of each model (the host can finish, the pipeline can drain).

## Broken rule sets

Each of these stops at its first counterexample, so the state counts are those explored up to it and vary a little from run to run with two threads. A broken rule set is selected with `make model MESSAGES_VARIANT=n` or `PIPELINE_VARIANT=n`, or with the constant `VARIANT` in the model.

| Rule set | Variant | Error | States |
| --- | --- | --- | --- |
| Out-of-sequence requests dropped, no resynchronize (RESETS=0) | messages 1 | liveness property "host finishes" violated | 1,849 |
| Same, with a reset and no restart (RESTARTS=0) | messages 1 | request executed twice | 23 |
| Resynchronize sets E to its number | messages 2 | request executed twice | 9,613 |
| Resynchronize answers E, no session tags | messages 3 | resynchronize response of an earlier incarnation accepted | 166 |
| Resynchronize binds the tag without using up a number | messages 4 | request executed twice | 6,781 |
| Same, no reset, 3 messages to the board | messages 4 | earlier incarnation's request executed after the host resynchronized | 15,843 |
| Eth-domain reset clears E | messages 5 | request executed twice | 9,034 |
| No decode hold | pipeline 1 | request executed twice | 869 |
| Decode hold ends in the completion cycle | pipeline 2 | request executed twice | 2,245 |

## Counterexamples and fixes

The first rule set dropped out-of-sequence requests silently. The host restarts at 4 while the board expects 2, and from then on every request and retry is dropped, so the host can never finish. With a reset instead of a restart the trace is shorter: request 0 is sent twice, the reset hits while the first copy runs, and the second copy runs again because nothing tells it apart. The fix is an error response carrying the expected number, a resynchronize request, and a session tag that the reset clears.

```
host restarts at 4          board E=2
request (T2, 4)             dropped, and so is every retry
```

Resynchronize was first read as setting the expected number to the number in the request. A late duplicate of it sets the number back and the request after it runs twice. The fix is that a resynchronize is accepted only at the expected number and uses it up.

```
resync (T1, 1) sent twice
board: resync (T1, 1)       E=1, S=T1
board: request (T1, 1)      runs, E=2
board: late resync (T1, 1)  E=1
board: request (T1, 1)      runs again
```

A resynchronize that only reports the expected number, with no tags, lets a restarted host take the answer to its earlier incarnation's resynchronize as its own, so session tags were added and echoed in every response. A resynchronize that binds a new tag without using up a number fails twice. After a reset abandons request 0, a late copy of the resynchronize rebinds the old tag and request 0 runs again. Without a reset, and with three messages in flight toward the board, a late resynchronize of the earlier incarnation rebinds its tag after the new host has resynchronized, and the earlier incarnation's request runs.

```
resync (T1) sent twice      board S=T1, E=0
request (T1, 0)             sent, not yet delivered
host restarts, resync (T2)  S=T2, host resynchronized
board: late resync (T1)     S=T1
board: request (T1, 0)      runs under the new host
```

Clearing the expected number at an eth-domain reset lets the first resynchronize of the session be accepted again, and the request after it runs twice. The expected number is therefore outside the eth reset.

```
resync (T1, 0) sent twice   E=1, S=T1
request (T1, 1)             reset during execution, E=0, S none
board: late resync (T1, 0)  accepted again, E=1
board: request (T1, 1)      runs again
```

In the pipeline, without the decode hold, the duplicate of request 0 that arrives one cycle later is decoded while request 0 waits for the transmitter, reads E=0 and runs again. This is the case of a request that waits 1,538 cycles behind a readout frame while its duplicate arrives 84 cycles later. With a hold that ends in the completion cycle, the duplicate decodes in that cycle, reads the tables before the write and runs again. The hold now includes the completion cycle and there is no bypass.

```
cycle 1  request (T0, 0) received
cycle 2  decoded: execute, duplicate received
cycle 3  duplicate decoded: execute        (no decode hold)

cycle 2  request (T0, 0) decoded
cycle 3  bridge done, duplicate received
cycle 4  transmitter free: completion, and the duplicate decodes with E=0
```

## Model fixes along the way

Three failures were faults of the models, not of the protocol, and were fixed in the models. The first message model drew a new tag from a pool of three at every resynchronize and ran out of tags ("no free session tag"). Tags are now a symmetric set and a value is reused once no trace of it is left. The rebinding rule set first failed with "unexpected response" because the host classed the duplicate of its accepted resynchronize as unexpected. The host now drops every resynchronize answer of its own tag while it is running. The first pipeline model counted a resynchronize as executed at decode, so a resynchronize abandoned by a reset and then received again was reported as executed twice. A resynchronize now counts at completion, where it acts.

An earlier version of the messages model with numbered tags explored 8,676,375 states in 167 s at the first size. Three messages toward the board with two requests per incarnation took 404 s and was cut down to the second run above. A pipeline with a receive buffer of three did not finish within 300 s.

## Not checked

The models leave out the access list, per-access status, malformed requests, sequence wrap at 2^32, reconfiguration, and more than one host. The host in the messages model waits when all three tag values are in use. The decode hold of the pipeline is not checked against a larger receive buffer. No RTL exists yet, so the cases in tests/cases/protocol have not been replayed. Their expected responses were checked only against a throwaway script of the decode table, which was not kept.
