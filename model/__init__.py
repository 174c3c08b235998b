from .arith import *  # noqa: F401,F403
from .arith import __all__ as _arith_names
from .paua_tdn_model import OutputWord, PixelModel, Status
from . import scene

__all__ = list(_arith_names) + ["OutputWord", "PixelModel", "Status", "scene"]
