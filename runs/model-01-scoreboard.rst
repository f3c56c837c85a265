Model run 1: the scoreboard protocol
====================================

``make model`` ran both Murphi models of the scoreboard at four slots, on 4 threads, in about
2 minutes 15 seconds. The message model, as first written from the plan, took a return for any slot
from its grant on. It found that a stray return arriving before the slot's request had left on
``mreq_*`` was accepted as the line, and that the real line was then dropped as a duplicate::

    model: messages-stray-before-issue: fails as expected ... stray return dropped and recorded as specified

A return is now accepted only for a slot whose request has completed its handshake (the ISSUED
state); anything earlier is dropped as an unknown tag. With that rule the message model passes
(668 states) and the pipeline model passes (720,192 states, 86 s). Each planted fault fails its own
property. The design review table keeps the two counterexamples (MC-1 and MC-2), and
``doc/model_checking.rst`` says what the models leave out.
