# Per-tone canceller

from .fixed import check_signed, check_unsigned, sat16


def tone(coefficient, tx, rx, shift=8, freeze=False, coefficient_error=False):
    c_re, c_im = (0, 0) if coefficient_error else coefficient
    tx_re, tx_im = tx
    rx_re, rx_im = rx
    for name, value in (("c_re", c_re), ("c_im", c_im), ("tx_re", tx_re), ("tx_im", tx_im),
                        ("rx_re", rx_re), ("rx_im", rx_im)):
        check_signed(name, value, 16)
    check_unsigned("shift", shift, 4)

    # estimate C * Tx with C in Q2.14
    estimate_re = (c_re * tx_re - c_im * tx_im) >> 14
    estimate_im = (c_re * tx_im + c_im * tx_re) >> 14

    # error tone
    error_re = sat16(rx_re - estimate_re)
    error_im = sat16(rx_im - estimate_im)

    # increment E * conj(Tx), scaled by 2^-(16 + shift)
    if freeze or coefficient_error:
        return (error_re, error_im), None
    product_re = error_re * tx_re + error_im * tx_im
    product_im = error_im * tx_re - error_re * tx_im
    increment = (sat16(product_re >> (16 + shift)), sat16(product_im >> (16 + shift)))
    return (error_re, error_im), increment
