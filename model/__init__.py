# ============================================================================
# __init__.py  Omegna-STX reference model package
# ============================================================================

from .stx_model import (DISABLE, Config, FitResult, Outcome, Transfer, cfd_pulse,
                        decode_result, encode_result, fit_pulse, run)
