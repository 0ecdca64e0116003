import os
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(HERE))
import svr_model as sm  # noqa: E402
import svr_numerics_v3 as nv  # noqa: E402
from svr_model import (  # noqa: E402,F401
    CTRL, DROP_EARLY, DROP_FULL, DROP_STOPPED, END, ID, MON_COUNT, MON_CTRL, MON_RESULT, POLL, READ,
    READ_EITHER, RESET_APB, RESET_CLK, SLICER, STATUS, STEP, WRITE, Ambiguous, Op, Sample, signed,
    weight_address,
)


# PACKAGE
# Release 3.0 runs on the generated M = 3 package. Without a path the package is derived
# here by the same command as make m3-package, into a temporary folder.

def derive_package(output):
    subprocess.run([sys.executable, str(ROOT / 'scripts' / 'derive_package.py'), str(ROOT / 'rtl' / 'svr_pkg.sv'),
                    str(output), '--set', 'M=3'], check=True, stdout=subprocess.DEVNULL)
    return output


def read_package(path=None):
    if path is None and 'SVR_PACKAGE' in os.environ:
        path = ROOT / os.environ['SVR_PACKAGE']
    if path is None:
        with tempfile.TemporaryDirectory() as folder:
            return nv.parse_pkg(derive_package(pathlib.Path(folder) / 'svr_pkg.sv'))
    package = nv.parse_pkg(path)
    if package['M'] != 3:
        raise ValueError(f'{path}: release 3.0 is built at M = 3, the package has M = {package["M"]}')
    return package


# SLICE MODEL
# Only the transforms differ from release 2.0: the weights, the slicer, the update rule and
# every port, register and cycle are release 2.0's.

class SliceModel(sm.SliceModel):

    def __init__(self, package=None):
        package = read_package() if package is None else package
        if package['M'] != 3:
            raise ValueError(f'release 3.0 is built at M = 3, the package has M = {package["M"]}')
        super().__init__(package)

    def forward(self, values):
        p = self.p
        return nv.forward_spectrum(values, p['FWD_SCALE'], p['SPEC_SHIFT'], p['SPEC_W'], p['FFT_W'])

    def inverse(self, Y):
        p = self.p
        return nv.inverse_samples(Y, p['INV_SCALE'], p['IPRE_SHIFT'], p['FFT_W'])

    def error_spectrum(self, errors):
        p = self.p
        return nv.error_spectrum(errors, p['ERR_SCALE'], p['ESPEC_SHIFT'], p['ESPEC_W'], p['FFT_W'])
