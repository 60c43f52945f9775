/u_acc_bank2\.clock_probe port 1 /d
