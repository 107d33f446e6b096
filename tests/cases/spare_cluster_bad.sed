# a placed layout without the spare cluster spare_r1c3: its cells leave COMPONENTS and their
# pins leave every net, its tie nets stay behind empty
/^COMPONENTS/,/^END COMPONENTS/{
/^    - spare_r1c3_/d
}
/^NETS/,/^END NETS/s/ ( spare_r1c3_[a-z0-9]* [A-Z0-9]* )//g
