# Resampler handshake assertions

Two copies of the RTL with a fault in the request timing of the interpolator. `request_late.patch` asks for
the next resampled sample one slot before the branch counter wraps instead of ten, so the resampler cannot
answer before the take. `request_twice.patch` asks in two consecutive slots, so a channel's second request
meets its first in the engine. The workload run must stop on the assertion named in each `.expected` file.

`make -f mk/verify.mk resampler-handshake-bad` runs both cases.
