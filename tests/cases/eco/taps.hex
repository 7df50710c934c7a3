0000000040000000
ffd501023f7cffad
ffab02083ef0ff5d
ff8003113e5dff12
ff56041e3dc2feca
ff2c052e3d20fe86
ff0206413c77fe46
fed907573bc7fe09
feb008703b10fdd0
fe88098b3a53fd9a
fe600aa9398ffd68
fe390bc838c6fd39
fe120cea37f6fd0e
fdec0e0d3721fce6
fdc70f323646fcc1
fda310593565fc9f
fd8011803480fc80
fd5e12a83396fc64
fd3d13d232a6fc4b
fd1d14fc31b2fc35
fcfe162630bafc22
fce017512fbdfc12
fcc4187b2ebdfc04
fca919a62db8fbf9
fc901ad02cb0fbf0
fc781bfa2ba4fbea
fc621d232a95fbe6
fc4d1e4b2983fbe5
fc3a1f72286efbe6
fc2920982756fbe9
fc1921bc263cfbef
fc0c22df251ffbf6
fc0024002400fc00
fbf6251f22dffc0c
fbef263c21bcfc19
fbe927562098fc29
fbe6286e1f72fc3a
fbe529831e4bfc4d
fbe62a951d23fc62
fbea2ba41bfafc78
fbf02cb01ad0fc90
fbf92db819a6fca9
fc042ebd187bfcc4
fc122fbd1751fce0
fc2230ba1626fcfe
fc3531b214fcfd1d
fc4b32a613d2fd3d
fc64339612a8fd5e
fc8034801180fd80
fc9f35651059fda3
fcc136460f32fdc7
fce637210e0dfdec
fd0e37f60ceafe12
fd3938c60bc8fe39
fd68398f0aa9fe60
fd9a3a53098bfe88
fdd03b100870feb0
fe093bc70757fed9
fe463c770641ff02
fe863d20052eff2c
feca3dc2041eff56
ff123e5d0311ff80
ff5d3ef00208ffab
ffad3f7c0102ffd5
