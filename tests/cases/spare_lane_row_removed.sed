/^COMPONENTS/,/^END COMPONENTS/{
/^ *- spare_core_1_/d
}
