ECO vectors
===========

These are the test vectors of the ECO revision. They are written by the
patched `make_cases.py` (eco/model.patch applied to a copy of model/) with
`make eco-cases`, and `make eco-model` compares them with a fresh run. They
must not be edited by hand. The formats and cases are those of the model's
README, with the `damping` case added.
